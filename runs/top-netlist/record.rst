Netlist smoke test and the block RAM model
==========================================

The smoke test on the synthesized netlist sent no packet (Top-level
testbench, full-length cases, coverage and netlist, section "Netlist smoke
test"). The cause was in the simulation of the netlist, not in the netlist or
the RTL. Yosys 0.69 declares ``DP16KD`` in its ``cells_sim.v`` as a blackbox
with ports and parameters only. Verilator builds such a module with its
outputs undriven and reads them as zero, and it warns of this only under
``-Wall``, so every one of the 197 block RAMs of the image read zero without
notice. All runs below used
commit ``c1537a8`` with the changes of this record, Yosys 0.69 and
Verilator 5.046.

Cause
-----

In the frame builder the descriptors pass through two block RAMs, the line
buffer of the write side (``lbuf``, 36 bits) and the dispatcher's descriptor
store (``store.ram``, 36 bits). Their pointers, flags and handshakes are
flip-flops and LUT RAM and worked, which is why the earlier probes saw the
descriptors cross. The data came out as kind 0 (``DESC_HEARTBEAT``) with
zero data. The intake then never met a flags descriptor, so no frame was
released. The restart marker stored after reset was read as a heartbeat and
left the intake in its second stage, which holds ``busy``, as seen from
3.45 us on.

We synthesized the frame builder alone with the steps of ``flow/synth.tcl``
and ran the plain scenario of its unit testbench on the netlist. A probe on
the store showed every word pushed and read as zero::

  132828000 store push kind 0 data 000000000
  132844000 store move ram_data kind 0 data 000000000 busy 1 state 00
  ...
  frames: 0 whole, 0 empty with overflow, 0 cancelled, 0 cut by a reset; packets: 0 delivered, 0 matched, 0 duplicates
  fb-test: 0 passed, 1 failed

The other block RAMs were just as empty, so the pedestals, skew buffers,
suppressor stores and Ethernet slots of the earlier netlist runs did not hold
data either.

Fix
---

``tb/top/netlist_cells.sv`` now has a ``DP16KD`` model, and the netlist
builds read the Yosys models from ``common_sim.vh`` and ``ccu2c_sim.vh``
instead of ``cells_sim.v``, so the blackbox is no longer read. The model
covers the modes that ``synth_ecp5`` uses in this image and stops the
simulation on any other (output register, chip select decode, initial
contents, unequal port widths, write-through, synchronous reset, writes
through port B):

=====  =========  ============================================================
Width  Instances  Memories
=====  =========  ============================================================
36     148        engines, skew buffers, suppressors, frame builder, Ethernet
                  ports, register block, injectors, stored packet
9      40         derandomizer banks
2      8          link scan results
18     1          register table
=====  =========  ============================================================

Every instance is simple dual port, with port A writing and port B reading,
no output register and reset and chip selects tied low.

``make fb-netlist`` is the fast check of this path, at about 8 minutes. It
synthesizes the frame builder alone, runs the plain, TX reset and core reset
scenarios on the netlist and on the RTL, and requires both to pass and the
two port traces to be identical. The directed scenarios probe the
dispatcher's internal state, which the flat netlist does not keep, so the
testbench stops on them in a netlist build.

Results
-------

========================================  =================================  ==============================
Run                                       Before                             After
========================================  =================================  ==============================
Frame builder netlist, plain              0 packets delivered, fails         238 delivered, 234 matched
Frame builder netlist, TX reset           not run                            193 delivered, 188 matched
Frame builder netlist, core reset         not run                            214 delivered, 210 matched
Port trace against the RTL                not run                            identical, 82,660, 67,927 and
                                                                             73,551 words
``make top-netlist``                      1 frame: 0 matched, 1 missing      10 frames: 10 matched, passes
``pulses_20_sigma_full`` on the netlist   not run                            12 frames: 47 matched, passes
========================================  =================================  ==============================

The full netlist was synthesized again from this commit by ``make flow-synth``
(197 DP16KD, as in the Fourth full build record). Verilator took
19 minutes on three threads and 4.8 GB to build it, and the default 10 frames
of ``zero_pedestals_full`` ran in 1,148 s at 1.26 us per second::

  case zero_pedestals_full: 10 packets matched, 0 wrong or unexpected, 0 missing, 0 frames empty with overflow where allowed, 0 bad frames, ports 4/3/3, ...
  case zero_pedestals_full: frame latency at most 4.9 us (frame 000003e8), 10 frames timed, 0 untimed, 0 over the 500 us deadline
  top: 1 passed, 0 failed

Frame ``0x3e8`` leaves 4.9 us after its last sample, as in the RTL run of the
same case. This case has no pulses, so its one data frame is a header-only
packet. To put clusters through the engines, suppressors and derandomizer we
also ran the first 12 frames of ``pulses_20_sigma_full`` on the same build
(``make top-netlist TOP_NET_CASE=pulses_20_sigma_full TOP_NET_FRAMES=12``),
in 1,354 s::

  case pulses_20_sigma_full: 47 packets matched, 0 wrong or unexpected, 0 missing, 0 frames empty with overflow where allowed, 0 bad frames, ports 16/16/15, ...
  case pulses_20_sigma_full: wire bytes per port 19942/18938/19774 over the run, 16638/16746/16546 in 3 data frames
  case pulses_20_sigma_full: frame latency at most 58.7 us (frame 000003f3), 12 frames timed, 0 untimed, 0 over the 500 us deadline

The latency of 58.7 us is the figure of the RTL's full-length run of this
case.

Not checked
-----------

* The 2- and 18-bit memories (link scan results, register table) are reached
  only through the two top-level cases, which barely use them.
* The output resets are tied low in the image and ran in no test.
* A read and a write of one address in the same cycle return the old word.
  The image's block RAMs are built never to do this, and the model does not
  flag it.
* The directed frame builder scenarios, the other full-length cases, the
  later frames of the two cases and a four-state (Icarus) run of the netlist
  were not run.
