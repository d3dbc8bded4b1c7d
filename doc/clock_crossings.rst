Clock crossings
===============

The image has eight clock domains and a few asynchronous inputs, and every
signal that passes between them goes through one of a small set of structures
from ``rtl/lib``:

* a two-flop synchronizer of a level (``sync_bit``)
* a toggle synchronizer (``pulse_sync``)
* a Gray-coded event count (``event_sync``)
* a Gray-pointer FIFO (``async_fifo``)
* a reset synchronizer (``reset_sync``), or the domain reset that holds its
  release for 16 cycles (``reset_domain``)
* a synchronizer of another domain's reset that asserts and releases it on
  the local clock (``reset_cross``)

A few wider crossings rely instead on a rule of
the design, such as data held stable under a toggle handshake (``settings_copy``
for the network settings) or a RAM slot whose tag is written after its data.

nextpnr does not time paths between clocks that it does not know to be
related, and it ignores ``set_false_path``. What it does give, per pair of
clocks, is the worst routed path between them (``Max delay`` in ``pnr.log``,
``critical_paths`` in ``report.json``). Every crossing is therefore built to
be safe for any delay up to a bound, and the routed worst case of each clock
pair is compared with the tightest bound of the crossings between that pair.

Clocks
------

The clocks are those of the specification (Rates and clocks). The last column
gives the name under which the crossing figures of nextpnr appear, after the
``$glbnet$`` and ``$TRELLIS_IO_IN`` decorations are removed. One edge clock
and one CLKDIVF serve both sides, so the left and right word clocks are one
net.

=====================  =========  =======  ===========================
Clock                  Frequency  Period   Name in the routed report
=====================  =========  =======  ===========================
``ref_clk``            40 MHz     25 ns    ``posedge ref_clk_in``
``osc_clk``            40 MHz     25 ns    ``posedge osc_clk_in``
``eclk_left``, right   200 MHz    5 ns     no fabric paths
word clock             100 MHz    10 ns    ``posedge word_clk_left``
``core_clk``           80 MHz     12.5 ns  ``posedge core_clk``
``tx_clk``             125 MHz    8 ns     ``posedge tx_clk``
``rx_clk[n]``          125 MHz    8 ns     ``posedge rgmii_rxc[n]``
=====================  =========  =======  ===========================

Pins, PLL lock outputs and the select inputs of the clock multiplexers have no
clock, and nextpnr reports paths from or to them as ``<async>``.

Although ``core_clk``, ``tx_clk`` and the word clock all come from the
selected 40 MHz source, no crossing relies on their phase, and each is
treated as unrelated to the others.

Crossings
---------

Instances are given below ``tpc_top``. ``n`` is an Ethernet port, ``a`` an
ASIC and ``k`` a lane. The bound is in nanoseconds, with the rule of the next
section that derives it. X3 is no longer used. It was the power-up reset of the
``ref_clk`` domain, which is gone because the reference toggle, the only flop of
that domain, has no reset.

.. list-table::
   :header-rows: 1
   :widths: 5 22 22 18 22 11

   * - ID
     - From
     - To
     - Structure
     - File, instance
     - Bound
   * - X1
     - ``osc_clk``, ``timing.resets.core_hold``
     - ``core_clk``, ``timing.resets.core_reset``
     - domain reset set by a hold flop
     - ``reset_control.sv``
     - 12.5 (R)
   * - X2
     - ``osc_clk``, ``timing.resets.osc_chain_locked`` (power-up reset, set once from X48)
     - ``osc_clk``, ``timing.resets.osc_reset`` and the holds
     - domain reset, asynchronous set of the hold flops
     - ``reset_control.sv``
     - one clock
   * - X4
     - ``osc_clk``, ``timing.resets.word_hold``
     - word clock, ``timing.resets.word_left_reset``, ``word_right_reset``
     - domain reset set by a hold flop
     - ``reset_control.sv``
     - 10 (R)
   * - X5
     - ``osc_clk``, ``timing.resets.tx_hold``
     - ``tx_clk``, ``timing.resets.tx_reset``
     - domain reset set by a hold flop
     - ``reset_control.sv``
     - 8 (R)
   * - X6
     - ``osc_clk``, ``timing.resets.tx_hold``
     - ``rx_clk[n]``, ``timing.resets.g_rx[n].rx_reset``
     - domain reset set by a hold flop
     - ``reset_control.sv``
     - 8 (R)
   * - X7
     - ``core_clk``, ``timing.resets.link_request``
     - word clock, ``timing.resets.g_link[a]...link_reset_sync``
     - reset synchronizer set by a one-cycle request
     - ``reset_control.sv``
     - 45 (R)
   * - X8
     - ``core_clk``, ``clocks.word_clk_ready``
     - word clock, ``timing.resets.word_left_reset``, ``word_right_reset``
     - domain reset
     - ``reset_control.sv``
     - 45 (R)
   * - X9
     - ``tx_clk``, ``tx_rst``
     - ``rx_clk[n]``, ``g_port[n].port_unit.rx_reset``
     - reset synchronizer
     - ``eth_port.sv``
     - 32 (R)
   * - X10
     - ``core_clk``, ``core_rst``
     - ``rx_clk[n]``, ``g_port[n].port_unit.rx_core_reset``
     - far reset caught and passed on as a level
     - ``eth_port.sv``
     - 41 (R)
   * - X11
     - ``core_clk``, ``core_rst``
     - ``tx_clk``, ``g_port[n].port_unit.tx_core_reset``
     - far reset caught and passed on as a level
     - ``eth_port.sv``
     - 41 (R)
   * - X12
     - ``core_clk``, ``core_rst``
     - ``tx_clk``, ``builder.core_to_tx``
     - far reset caught and passed on as a level
     - ``frame_builder.sv``
     - 41 (R)
   * - X13
     - ``tx_clk``, ``tx_rst``
     - ``core_clk``, ``builder.tx_to_core``
     - far reset caught and passed on as a level
     - ``frame_builder.sv``
     - 41 (R)
   * - X14
     - ``ref_clk``, ``timing.monitor.ref_toggle``
     - ``osc_clk``, ``timing.monitor.toggle_sync``
     - two-flop synchronizer of the divided reference
     - ``clock_monitor.sv``
     - 12.5 (M)
   * - X15
     - ``osc_clk``, ``timing.monitor.use_local``
     - ``core_clk``, ``clocks.select_sync``, ``timing.local_sync``, ``local_led_sync``
     - two-flop synchronizer of a level
     - ``clocking.sv``, ``timing_core.sv``, ``tpc_top.sv``
     - 12.5 (S)
   * - X16
     - main PLL lock outputs
     - ``core_clk``, ``clocks.g_lock[c].lock_sync``
     - two-flop synchronizer of a level, one per lock, chosen behind them by ``select_sync``
     - ``clocking.sv``
     - 12.5 (S)
   * - X17
     - word clock, ``g_asic[a].link.ready``
     - ``core_clk``, ``timing.g_ready[a].ready_sync``
     - two-flop synchronizer of a level
     - ``timing_core.sv``
     - 12.5 (S)
   * - X18
     - pin ``timing_data_in``
     - ``core_clk``, ``timing.receiver.data_capture`` (IDDRX1F)
     - pin sampled in the I/O logic on both core edges, sample chosen from the start bit's edge
     - ``timing_receiver.sv``
     - no fabric path
   * - X19
     - pins ``board_address``
     - ``core_clk``, ``g_strap[i].strap_sync``
     - strap held by the board, two-flop synchronizer
     - ``tpc_top.sv``
     - 12.5 (S)
   * - X20
     - ``tx_clk``, ``ports_up_tx``, the three ``port_up`` ORed in a flop
     - ``core_clk``, ``port_led_sync``
     - two-flop synchronizer of a level (LED only)
     - ``tpc_top.sv``
     - 12.5 (S)
   * - X21
     - ``tx_clk``, ``builder.dispatch.busy``
     - ``core_clk``, ``builder.busy_sync``
     - two-flop synchronizer of a level, reset to busy
     - ``frame_builder.sv``
     - 12.5 (S)
   * - X22
     - ``rx_clk[n]``, ``receiver.link_up``
     - ``tx_clk``, ``g_port[n].port_unit.link_sync``
     - two-flop synchronizer of a level
     - ``eth_port.sv``
     - 8 (S)
   * - X23
     - ``rx_clk[n]``, ``rx_divider[3]``
     - ``tx_clk``, ``g_port[n].port_unit.beat_sync``
     - two-flop synchronizer of a level that shows the RX clock running
     - ``eth_port.sv``
     - 8 (S)
   * - X24
     - word clock, ``g_asic[a].link.crc_error[k]``
     - ``core_clk``, ``g_link_events[a].g_lane[k].crc_event``
     - toggle synchronizer
     - ``tpc_top.sv``
     - 12.5 (T)
   * - X25
     - word clock, ``g_asic[a].link.sync_lost``
     - ``core_clk``, ``g_link_events[a].sync_event``
     - toggle synchronizer
     - ``tpc_top.sv``
     - 12.5 (T)
   * - X26
     - ``tx_clk``, ``builder.dispatch`` ``frame_sent``, ``frame_overflow``, ``packet_resent``
     - ``core_clk``, ``sent_event``, ``overflow_event``, ``resent_event``,
       ``builder.retire_event`` (either of the first two, for the write side)
     - Gray-coded event count, 4 bits
     - ``tpc_top.sv``, ``frame_builder.sv``, ``event_sync.sv``
     - 8 (G)
   * - X27
     - ``rx_clk[n]``, ``event_toggle``
     - ``core_clk``, ``g_port[n].port_unit.g_event[i].event_sync``
     - toggle synchronizer
     - ``eth_port.sv``
     - 12.5 (T)
   * - X28
     - ``rx_clk[n]``, ``arp_toggle`` with ``arp_mac``, ``arp_ip``
     - ``tx_clk``, ``arp_sync``, then ``transmitter.head_dest_mac``, ``head_dest_ip``
     - toggle handshake with data held until acknowledged
     - ``eth_port.sv``, ``eth_tx.sv``
     - 8 (T), data 16 (H)
   * - X29
     - ``tx_clk``, ``arp_ack``
     - ``rx_clk[n]``, ``arp_ack_sync``
     - toggle handshake, acknowledgement
     - ``eth_port.sv``
     - 8 (T)
   * - X30
     - ``rx_clk[n]``, ``request.request_toggle`` with ``reply_mac``, ``reply_ip``, ``reply_port``
     - ``tx_clk``, ``request.request_sync``, then ``transmitter.head_*``
     - toggle handshake with data held while the request is open
     - ``eth_request.sv``, ``eth_tx.sv``
     - 8 (T), data 24 (H)
   * - X31
     - ``tx_clk``, ``request.done_toggle``
     - ``rx_clk[n]``, ``request.done_sync``
     - toggle handshake, acknowledgement
     - ``eth_request.sv``
     - 8 (T)
   * - X32
     - ``rx_clk[n]``, write side of ``request.request_fifo``
     - ``core_clk``, its read side
     - Gray-pointer FIFO, 16 words of 33 bits
     - ``eth_request.sv``
     - 8 (G)
   * - X33
     - ``core_clk``, write side of ``request.reply_fifo``
     - ``tx_clk``, its read side
     - Gray-pointer FIFO, 16 words of 33 bits
     - ``eth_request.sv``
     - 8 (G)
   * - X34
     - ``core_clk``, write side of ``builder.desc_fifo``
     - ``tx_clk``, its read side
     - Gray-pointer FIFO, 16 descriptors
     - ``frame_builder.sv``
     - 8 (G)
   * - X35
     - ``tx_clk``, write side of ``builder.free_fifo``
     - ``core_clk``, its read side
     - Gray-pointer FIFO, 16 row counts
     - ``frame_builder.sv``
     - 8 (G)
   * - X36
     - word clock, ``g_asic[a].skew.u_pads`` and the tag records
     - ``core_clk``, ``skew.read_data`` and ``skew.tag_capture``
     - RAM written in one domain and read in the other, tag written after data
     - ``skew_buffer.sv``
     - none needed (K)
   * - X37
     - ``core_clk``, ``builder.buffer`` banks
     - ``tx_clk``, their read port
     - block RAM whose rows pass through X34 and return through X35
     - ``derandomizer.sv``
     - those of X34, X35 (P)
   * - X38
     - ``core_clk``, ``network.toggle`` with ``network.hold`` (``DEST_MAC``, ``DEST_IP``, ``DEST_PORT``, port IP, board address)
     - ``tx_clk``, ``network.tx_side.toggle_sync``, then ``network.tx_side.copy``
     - toggle handshake with data held from a core cycle before the toggle
     - ``network_settings.sv``, ``settings_copy.sv``
     - 8 (T), data 28.5 (H)
   * - X39
     - ``core_clk``, ``network.toggle`` with ``network.hold`` (port IP, board address)
     - ``rx_clk[n]``, ``g_port[n].port_unit.address_copy.toggle_sync``, then ``address_copy.copy``
     - toggle handshake with data held from a core cycle before the toggle
     - ``network_settings.sv``, ``eth_port.sv``, ``settings_copy.sv``
     - 8 (T), data 28.5 (H)
   * - X40
     - ``core_clk``, ``registers.port_enable``
     - ``tx_clk``, ``g_enable_sync[n].enable_sync``
     - two-flop synchronizer of a level, one per port
     - ``tpc_top.sv``
     - 12.5 (S)
   * - X41
     - ``osc_clk``, ``timing.monitor.use_local``
     - select inputs of ``clocks.core_select``, ``clocks.tx_select`` (DCSC) and ``clocks.bridge`` (ECLKBRIDGECS)
     - clock multiplexer with an asynchronous select
     - ``clocking.sv``
     - 100 (C)
   * - X42
     - ``core_clk``, ``clocks.eclk_stop``, ``clocks.divider_reset``
     - ``clocks.bridge_sync`` STOP (ECLKSYNCB), ``clocks.divider`` RST (CLKDIVF)
     - edge clock restart sequence
     - ``clocking.sv``
     - 100 (C)
   * - X43
     - word clock, ``u_lane.delay_loadn``, ``delay_move``
     - DELAYF of the lane
     - delay control with a settle time
     - ``lane_rx.sv``
     - 70 (D)
   * - X44
     - pins ``lane_in``
     - edge and word clock, IDDRX2F behind the DELAYF
     - pin sampled in the I/O logic, delay trained to the eye centre
     - ``lane_rx.sv``
     - no fabric path
   * - X45
     - pins ``rgmii_rxd``, ``rgmii_rx_ctl``
     - ``rx_clk[n]``, IDDRX1F
     - pin sampled in the I/O logic by its own forwarded clock
     - ``rgmii_io.sv``
     - RGMII budget
   * - X46
     - ``core_clk`` ``leds``, ``osc_clk`` ``phy_reset_count``
     - pins ``leds``, ``phy_reset_n``
     - static outputs
     - ``tpc_top.sv``
     - none needed
   * - X47
     - ``core_clk``, ``timing.monitor.limit_toggle`` and ``return_stable``
     - ``osc_clk``, ``timing.monitor.limit_sync``, ``return_limit``
     - toggle synchronizer, value held until the next heartbeat boundary
     - ``clock_monitor.sv``
     - 25 (T)
   * - X48
     - PLL lock outputs
     - ``osc_clk``, ``timing.resets.g_lock[c].main_lock_sync``, ``tx_lock_sync``
     - two-flop synchronizer of a level, one per lock, combined only in flops behind them
     - ``reset_control.sv``
     - 25 (S)
   * - X49
     - ``core_clk``, ``timing.resets.domain_request`` (``DOMAIN_RESET``)
     - word clock, ``tx_clk`` and ``rx_clk[n]`` domain resets
     - domain reset set by a one-cycle request
     - ``reset_control.sv``
     - 41 (R), word clock 45 (R)
   * - X50
     - ``osc_clk``, ``timing.resets.osc_chain_locked``
     - ``core_clk``, ``timing.resets.domain_request``
     - asynchronous clear of a request flop
     - ``reset_control.sv``
     - 12.5 (R)
   * - X51
     - ``rx_clk[n]``, words of ``request.request_fifo`` (X32)
     - ``core_clk``, registers behind the read port
     - LUT RAM write to read
     - ``eth_request.sv``, ``async_fifo.sv``
     - 37.5 (L)
   * - X52
     - ``core_clk``, words of ``request.reply_fifo`` (X33)
     - ``tx_clk``, registers and block RAM behind the read port
     - LUT RAM write to read
     - ``eth_request.sv``, ``async_fifo.sv``
     - 24 (L)
   * - X53
     - ``core_clk``, words of ``builder.desc_fifo`` (X34)
     - ``tx_clk``, registers and block RAM behind the read port
     - LUT RAM write to read
     - ``frame_builder.sv``, ``async_fifo.sv``
     - 24 (L)
   * - X54
     - ``tx_clk``, words of ``builder.free_fifo`` (X35)
     - ``core_clk``, registers behind the read port
     - LUT RAM write to read
     - ``frame_builder.sv``, ``async_fifo.sv``
     - 37.5 (L)
   * - X55
     - word clock, tag records ``g_asic[a].skew.g_tag[k].records`` (X36)
     - ``core_clk``, ``skew.tag_capture``
     - LUT RAM write to read, tag written after data
     - ``skew_buffer.sv``
     - 12.5 (K)
   * - X56
     - ``rx_clk[n]``, ``receiver.link_down``
     - ``tx_clk``, ``g_port[n].port_unit.down_sync``
     - two-flop synchronizer of a level
     - ``eth_port.sv``
     - 8 (S)
   * - X57
     - ``tx_clk``, ``builder.dispatch.store_crowded``
     - ``core_clk``, ``builder.crowded_sync``
     - two-flop synchronizer of a level that holds back the forwarding
     - ``frame_builder.sv``
     - 12.5 (S)
   * - X58
     - word clock, ``status.g_side[s].snapshot.answer`` and ``hold``
     - ``core_clk``, ``snapshot.answer_sync``, ``write_index``, ``write_data``
     - four-phase handshake, the hold register stable while the answer is high
     - ``status_snapshot.sv``
     - 12.5 (S), data 25 (H)
   * - X59
     - ``core_clk``, ``status.g_side[s].snapshot.request``
     - word clock, ``snapshot.request_sync``
     - two-flop synchronizer of a level
     - ``status_snapshot.sv``
     - 45 (S)
   * - X60
     - word clock ``link_ready``, ``tx_clk`` ``rx_clock_running``, ``link_up_seen``, ``port_up``, ``osc_clk`` ``use_local``, PLL lock outputs
     - ``core_clk``, ``status.g_ready``, ``g_port``, ``local_sync``, ``g_lock``
     - two-flop synchronizer of a level, one per flag, status only
     - ``board_status.sv``
     - 12.5 (S), ``tx_clk`` 8 (S)
   * - X61
     - ``core_clk``, ``port_unit.delay_control`` ``loadn``, ``move``, ``direction``
     - DELAYF controls of ``rgmii_rxd`` and ``rgmii_rx_ctl``
     - flops held for two core cycles or more, no clocked capture
     - ``rx_delay_control.sv``, ``rgmii_io.sv``
     - none needed
   * - X62
     - ``core_clk``, ``timing.resets.domain_block[2]``, the block ahead of a core reset
     - ``rgmii_rxc[n]``, ``request.block_sync`` and ``request_fifo.wr_block_sync``, ``tx_clk``,
       ``port_unit.core_block_sync``, ``reply_fifo.rd_block_sync``, ``builder.desc_fifo.rd_block_sync``,
       ``builder.free_fifo.wr_block_sync``
     - two-flop synchronizer of a level
     - ``reset_control.sv``, ``async_fifo.sv``, ``eth_request.sv``, ``eth_port.sv``
     - 8 (S)
   * - X63
     - ``core_clk``, ``timing.resets.domain_block[4 + n]``, the block ahead of an RX reset
     - ``tx_clk``, ``g_port[n].port_unit.block_sync``
     - two-flop synchronizer of a level
     - ``eth_port.sv``
     - 8 (S)
   * - X64
     - word clock, ``tx_clk`` and ``rgmii_rxc[n]`` domain resets
     - ``core_clk``, ``timing.resets.g_domain_sequence[d].steps.held_sync``
     - two-flop synchronizer of a level, the release seen by the sequencer
     - ``reset_control.sv``
     - 12.5 (S), ``tx_clk`` and ``rgmii_rxc[n]`` 8 (S)
   * - X65
     - ``rgmii_rxc[n]``, the port's RX domain reset
     - ``tx_clk``, ``timing.resets.g_watchdog_sequence[n].steps.held_sync``
     - two-flop synchronizer of a level, the release seen by the watchdog sequencer
     - ``reset_control.sv``
     - 8 (S)
   * - X66
     - ``tx_clk``, ``timing.resets.watchdog_request[n]``
     - ``rgmii_rxc[n]``, the port's ``reset_domain``
     - asynchronous set of a domain reset from a flop, released through its chain
     - ``reset_control.sv``, ``reset_domain.sv``
     - 8 (S)
   * - X67
     - ``tx_clk``, ``g_port[n].port_unit.drops_owed``
     - ``core_clk``, ``port_unit.drop_sync``
     - Gray-coded event count, one event per TX cycle while drops are owed
     - ``eth_port.sv``, ``event_sync.sv``
     - 8 (S)
   * - X68
     - ``core_clk``, the core reset
     - ``tx_clk``, ``packet_core_reset``, the TX side of the stored send
     - synchronizer of another domain's reset
     - ``tpc_top.sv``, ``reset_cross.sv``
     - 8 (S)
   * - X69
     - ``core_clk``, ``timing.heartbeat.epoch``
     - word clock, ``g_asic[a].link.epoch_sync``
     - two-flop synchronizer of a level, each change counted by the lanes three samples or more before they take it
     - ``link_rx.sv``
     - 45 (S)
   * - X70
     - word clock, ``g_asic[a].link.out_of_sync``
     - ``core_clk``, ``timing.g_loss[a].loss_sync``
     - two-flop synchronizer of a level
     - ``timing_core.sv``
     - 12.5 (S)
   * - X71
     - word clock, ``g_asic[a].link.loss_slot``
     - ``core_clk``, ``timing.loss_slot``
     - data held while X70 is high, taken on the edge after its rise is seen
     - ``timing_core.sv``
     - 12.5 (S), data 25 (H)
   * - X72
     - ``core_clk``, ``stored_packet.request_core`` (``PACKET_SEND``)
     - ``tx_clk``, ``stored_packet.request_sync``
     - four-phase handshake, request
     - ``test_packet.sv``
     - 8 (S)
   * - X73
     - ``tx_clk``, ``stored_packet.busy``
     - ``core_clk``, ``stored_packet.ack_sync``
     - four-phase handshake, acknowledgement
     - ``test_packet.sv``
     - 12.5 (S)
   * - X74
     - ``core_clk``, ``registers.send_mask``, ``send_length``
     - ``tx_clk``, ``stored_packet.pending``, ``stored_dropped``, ``stored_bytes``
     - data held from a core cycle before the request of X72 until the acknowledgement falls
     - ``register_block.sv``, ``test_packet.sv``
     - 28.5 (H)
   * - X75
     - ``core_clk``, write port of ``stored_packet.packet_ram``
     - ``tx_clk``, its read port
     - block RAM written only while no send is requested or acknowledged
     - ``test_packet.sv``
     - those of X72, X73 (P)

Bounds
------

Every bound is compared with the figure that nextpnr prints, which runs from
the clock pin of the launching cell to the data pin of the capturing cell and
includes clock-to-output and setup but no clock insertion delay.

* S, level. A single bit through two flops is correct for any delay, because
  the delay only moves the edge at which the change is first taken. The bound
  is therefore a latency budget. We hold the path to one destination period,
  so that the latency stays within one cycle of the two to three destination
  cycles that the RTL counts, for example in the specification's loss
  detection bound and in the wait of ``fb_write`` for ``tx_busy`` after a
  core reset.
* T, toggle. Consecutive toggles of one flop share one path and arrive with
  the spacing they left with, whatever the delay. ``pulse_sync`` needs its
  source pulses at least two destination cycles apart. The delay adds only
  latency, so the bound is the budget of rule S.
* H, data under a handshake. The status snapshot (X58) is a four-phase
  handshake. Its hold register loads on the word-clock edge that raises the
  answer and stays put until the word side has seen the request fall, which
  takes the core flop, two word-clock synchronizer flops and a word period.
  The core takes the data on the edge after its second synchronizer flop
  shows the answer, so a data path shorter than two core periods (25 ns) is
  in time whatever the answer's own delay. The word side takes each lane
  word twice on consecutive cycles and hands it over only when both takes
  agree, because a link reset asserts without regard to the word clock.
  The loss slot of X71 loads on the word-clock edge that raises
  ``out_of_sync`` and holds until the link has trained again, tens of
  microseconds later. It has no reset, so a link reset clears the level but
  leaves the slot alone. The core takes the slot on the edge after its
  second synchronizer flop shows the rise, so the same 25 ns apply.
* H, data under a toggle handshake. The data changes at the source edge that
  flips the toggle and is first used one destination edge after the second
  synchronizer flop, that is two destination periods after the toggle is
  first taken. A data path shorter than two destination periods (16 ns at
  ``tx_clk``) is in time whatever the toggle's own delay. The reply
  registers of X30 are loaded when a request is accepted and read only after
  the request has crossed ``request_fifo`` and its reply ``reply_fifo``, at
  least three core and three TX periods (61.5 ns) later. We bound them by
  three TX periods, 24 ns. The source changes the data of X28 and X30 only
  after the acknowledgement has come back, so it never changes while read.
  The hold register of X38 and X39 loads one core cycle before its toggle
  flips, and each copy loads two destination edges after the second
  synchronizer flop, through a registered load enable. Its paths may take one
  core and three destination periods, and we keep the tighter bound of one
  core and two destination periods (28.5 ns at 125 MHz). The same holds for the first load after a
  destination reset, which waits for a toggle sampled after the release.
  There is no acknowledgement. The hold register instead stays put for five
  core cycles (62.5 ns) after each flip, which is longer than the toggle
  bound of 8 ns plus five destination periods that a copy needs to load,
  metastable first sample included. Two flips made while an RX clock is
  stopped cancel, so the toggle also flips every 1024 core cycles without a
  load, and such a receiver loads the current values within 13 us of its
  clock's return.
* H, data under a four-phase handshake. The mask of a stored send (X74) is
  set on the core edge that raises ``send_request``, and ``request_core``
  passes the request on one core cycle later. The length is written by an
  earlier command. The TX side takes both two TX edges after the first
  synchronizer flop has sampled the request, so they may take one core and
  two TX periods (28.5 ns), as the data of X38. The register block refuses
  every write to them while the request or the acknowledgement is high, and
  the TX side keeps what it took until it drops its busy flag, so nothing
  changes while it is read.
* G, Gray-pointer FIFO. A Gray pointer changes one bit at a time, at most once
  per source period. When every bit's path is shorter than one source period,
  no bit can overtake the one before it, and a sampled pointer is always the
  old or the new value. The other side's reset reaches each side through two
  stages and the pointer through three, so the reset is seen first as long as
  the two paths differ by less than one destination period. Both hold when
  every FIFO path is shorter than the smaller of the two periods, 8 ns for
  all four FIFOs. The words sit in distributed RAM, and their own paths are
  rows X51 to X54 under rule L.
  The event counts of X26 follow the same rule. Each count is a 4-bit Gray
  register in ``tx_clk`` that moves one bit per event, and ``core_clk``
  takes every bit through two flops and pulses once per step between the
  count it has taken and the count it sees. Events at any spacing, down to
  one per TX cycle, arrive as the old or the new count and none is lost or
  doubled, as long as fewer than 16 are in flight. The dispatcher retires at
  most one frame every second TX cycle (62.5 per microsecond), and the core
  delivers 80 per microsecond, so no more than three are ever in flight.
  Neither side's count is reset. A TX reset therefore moves nothing, and the
  core side takes over the count it sees while its own reset lasts, so a
  reset of either side makes up no event.
* L, LUT RAM word. A word is written at the same write edge that moves the
  write pointer. The pointer is taken by the first synchronizer stage at a
  read edge after that, and the word is first used three read edges later,
  when the third stage has passed the pointer on. The word is therefore in
  time when its path from the write edge to the reading register is shorter
  than three read periods, 24 ns at ``tx_clk`` and 37.5 ns at ``core_clk``.
  nextpnr has no timing arc from the write clock of a LUT RAM to its output,
  so the check sums this path itself (section Check).
* R, reset synchronizer. The chain is set asynchronously and released by two
  destination edges, so the destination itself is safe for any delay. What
  needs a bound is the race with the source domain, which leaves reset two of
  its own edges after its reset input falls and can then send again. What it
  sends reaches the destination through at least two synchronizer stages.
  The reset therefore arrives first when its path is shorter than two source
  periods plus two destination periods, 41 ns between ``core_clk`` and a
  125 MHz clock, 32 ns from ``tx_clk`` to ``rx_clk[n]`` and 45 ns from
  ``core_clk`` to the word clock. The holds of X1 and X4 to X6 and the power-up
  reset of X50 race no data, so for them the bound is the latency
  budget of rule S.

  A domain reset (``reset_domain``) is set asynchronously by its request and
  released on its own clock after two synchronizer edges and 16 further
  cycles. Every request is an OR of flops (a hold in ``osc_clk``, a
  ``DOMAIN_RESET`` request in ``core_clk``, or ``word_clk_ready``), so it
  cannot glitch high. It can glitch low while one input rises as another
  falls, but a low glitch shorter than 16 cycles of the domain's clock never
  releases the reset. The holds take each PLL lock through its own
  synchronizer (X48) and choose the chain in a flop, and the power-up reset
  (X2) is a flop behind the two oscillator locks that is set once. A hold is
  set by a loss of lock that lasts 16 oscillator cycles, and it clears only
  after the PLLs feeding its domain have stayed locked under one choice for
  32 oscillator cycles. The core and word holds wait for the chosen main PLL
  alone, the ``tx_clk`` hold for both PLLs of the chain. When both lock
  together, the ``tx_clk``, core and word holds clear 8 oscillator cycles
  apart in that order, which gives the release order of the specification's
  Resets section.

  Where one domain reads another's reset as data, the reset crosses through
  ``reset_cross`` (X10 to X13). Its first flop is set asynchronously, so a
  short reset or one that comes while the local clock is stopped is still
  caught, and two more flops give a level that rises and falls on local
  edges. The dispatcher's ``core_restart``, the ``flush`` of ``fb_write``,
  the frame builder's FIFO resets and the RX and TX sides of ``eth_request``
  therefore change only at a clock edge of the logic that reads them, and
  every flop behind them sees the same value in the same cycle. A FIFO side
  whose partner is reset reports full to its writer or empty to its reader
  from the edge on which that level arrives, and both sides restart empty.
* M, clock monitor. The specification's loss detection bound of 275 ns counts
  one oscillator cycle (25 ns) for the half reference period (12.5 ns). A
  toggle path of up to 12.5 ns therefore stays inside the bound.
* K, tag after data. A slot's tag record is written one word cycle after the
  slot's last pads and captured by ``tag_capture`` one core cycle before the
  first pad read. A record captured new at edge E was written at least its
  path delay d before E, and its pads 10 ns before that, while the first pad
  read is at E + 12.5 ns. The pads are in place for every d, so no upper bound
  is needed, and a long path only makes a lane read as stale for one sample,
  which the skew window absorbs. ``tag_capture`` is retimed into ``tag_sync``
  one core cycle later, which gives a metastable capture one core period,
  less that path, to settle. The records are distributed RAM, and the check
  sums their write-to-read path (X55). We hold it to one core period as a
  latency budget, as under rule S, so that a lane reads as stale for at most
  the one sample that the skew window absorbs.
* P, derandomizer. The block RAM has no fabric path between its ports. A
  word reaches its bank two core cycles after the writer takes it, because
  ``derandomizer`` registers the write once more. The descriptors of a frame
  are pushed only after the frame is complete, the TX side reads a row only
  after popping the descriptor that names it, at least three TX periods after
  the push, and the core writes the row again only after it has come back
  through ``free_fifo``. The order is therefore kept by the bounds of X34 and X35.
  The stored packet memory (X75) follows the same rule with the handshake of
  X72 and X73. Its last write before a send lands on the core edge on which
  the send's mask is set at the latest, a core cycle before ``request_core``
  rises, and a port reads it only after the TX side has taken the send. The
  register block refuses writes until the acknowledgement has fallen, which
  comes after every port is done with the memory.
* C, clock control. The DCSC and ECLKBRIDGECS selects are asynchronous by
  design. After ``use_local`` changes, the core takes it through
  ``select_sync`` and stops the edge clock eight core cycles later, and the
  bridge must have switched by then, so its select path must stay below eight
  core periods (100 ns). The divider reset (start count 16 to 23) lies eight
  core cycles inside the edge clock stop (start count 8 to 31) at both ends,
  so the STOP and RST paths may differ by up to 100 ns.
* D, delay control. A lane ignores its data for ``SETTLE_CYCLES`` (7) word
  cycles after each delay step, so the LOADN and MOVE paths may take up to
  70 ns.

X18, X44 and X45 have no fabric path. The timing data line is sampled in the
I/O logic on both core edges, and each message is read one sample after the
first sample that shows its start bit. The clock plan derives its margin of
3.8 ns in its Timing data sampling section. The lanes are sampled in the I/O
logic on the edge clock, and training centres the delay in the eye (Front-end
link in the specification). The RGMII inputs are sampled in the I/O logic by the port's
own RX clock, delayed in the PHY, and their setup and hold belong to the RGMII
timing budget. X46 drives LEDs and the PHY reset, whose timing does not
matter.

Bounds per clock pair
---------------------

nextpnr gives one figure per clock pair, its worst path, so each pair is bounded
by the tightest crossing between its clocks. ``flow/crossing_bounds.csv``
holds the same rows for the check, with the build in its first column.

==========================================  ==========  ==============================
Pair                                        Bound (ns)  Set by
==========================================  ==========  ==============================
``core_clk`` to ``tx_clk``                  8.0         X33 to X35, X38, X40, X62, X63, X68, X72, X74
``tx_clk`` to ``core_clk``                  8.0         X26, X33, X34, X35, X64, X67, X73
``core_clk`` to ``rgmii_rxc[n]``            8.0         X32, X39, X62
``rgmii_rxc[n]`` to ``core_clk``            8.0         X32, X64
``rgmii_rxc[n]`` to ``tx_clk``              8.0         X22, X23, X28, X30, X56, X65
``tx_clk`` to ``rgmii_rxc[n]``              8.0         X29, X31, X66
word clock to ``core_clk``                  12.5        X17, X24, X25, X64, X70, X71
``core_clk`` to word clock                  45          X7, X8, X69
``ref_clk_in`` to ``osc_clk_in``            12.5        X14
``osc_clk_in`` to ``core_clk``              12.5        X1, X15, X50
``osc_clk_in`` to ``tx_clk``                8.0         X5
``osc_clk_in`` to word clock                10          X4
``osc_clk_in`` to ``rgmii_rxc[n]``          8.0         X6
``core_clk`` to ``osc_clk_in``              25          X47
``osc_clk_in`` to ``<async>``               100         X41
``core_clk`` to ``<async>``                 100         X42
word clock to ``<async>``                   70          X43
``<async>`` to ``core_clk``                 12.5        X16, X19
``<async>`` to ``osc_clk_in``               25          X48
``<async>`` to ``rgmii_rxc[n]``             8.0         X6
``request_fifo`` words to ``core_clk``      37.5        X51
``reply_fifo`` words to ``tx_clk``          24          X52
``desc_fifo`` words to ``tx_clk``           24          X53
``free_fifo`` words to ``core_clk``         37.5        X54
skew tag records to ``core_clk``            12.5        X55
==========================================  ==========  ==============================

The last five rows are LUT RAM paths, which nextpnr does not report. In the
table they are named ``ram`` and the instance path of the RAM, with ``*`` for
one index, and the check traces them itself.

A figure for ``<async>`` to ``rgmii_rxc[n]`` that comes from an RGMII pin
rather than a reset is held to the same 8 ns here, but only the RGMII budget
decides whether that input is sampled correctly.

No reset reaches any clock from ``<async>``, because the PLL locks pass
through their synchronizers and the hold and power-up flops of ``osc_clk``
first.

Clocking-only build
-------------------

The clocking-only build (``TPC_CLOCKING_ONLY``) replaces the units by small
loads that keep every clock alive. Its crossings are rows of their own in the
table, so the check can also be run on its routed results.

====  ============================================================  ===================================  ==========
ID    Crossing                                                      Pair                                 Bound (ns)
====  ============================================================  ===================================  ==========
K1    strap ``board_address[3]`` to the DCSC and bridge selects      ``<async>`` to ``<async>``           100 (C)
K2    straps and PLL locks to the lock synchronizers and the LEDs    ``<async>`` to ``core_clk``          12.5 (S)
K3    ``timing_data_in`` to ``timing_sample``                        ``<async>`` to ``ref_clk_in``        25 (S)
K4    RGMII pins to the parity flop of each port                     ``<async>`` to ``rgmii_rxc[n]``      8 (S)
K5    LEDs, ``eclk_stop`` and ``divider_reset``                      ``core_clk`` to ``<async>``          100 (C)
K6    ``word_clk_ready`` to ``left_reset`` and ``right_reset``       ``core_clk`` to word clock           45 (R)
K7    ``timing_sample`` to ``timing_sync``                           ``ref_clk_in`` to ``core_clk``       12.5 (S)
K8    ``rx_parity[n]`` to ``g_port[n].rx_sync``                      ``rgmii_rxc[n]`` to ``core_clk``     12.5 (S)
K9    ``tx_rst`` to the ``phy_reset_n`` pin                          ``tx_clk`` to ``<async>``            1000
K10   ``side_parity`` to ``g_side[s].parity_sync``                   word clock to ``core_clk``           12.5 (S)
K11   ``tx_locked_core`` to ``tx_reset``                             ``core_clk`` to ``tx_clk``           8 (R)
====  ============================================================  ===================================  ==========

The PHY samples its reset pin as a level that lasts milliseconds, so K9 gets
a loose bound of 1 us.

Check
-----

``make cdc-check`` runs ``tools/check_crossings.py`` on the routed runs in
``CDC_SEEDS`` (by default the four full-image seeds of ``make flow-full``).
For every run it reads the post-route analysis of ``pnr.log`` and the
``critical_paths`` of ``report.json``, requires the two to agree on every
crossing pair, and compares the worst figure over the runs with the bound of
its pair. Each bound of the table must also equal the tightest bound of the
rows of this note that the table names for it. The check fails when:

* a run folder lacks ``pnr.log`` or ``report.json``, or the log has no
  post-route timing analysis
* a ``Max delay`` line cannot be parsed, a pair is in only one of the log
  and the report, or their figures differ by more than the log's rounding
* a routed pair has no row in the table, or its figure exceeds the bound
* the table is malformed, disagrees with this note, or no pair could be judged

When the table has LUT RAM rows for the build, the check also loads each run's
``routed.json`` into nextpnr with ``flow/ram_paths.py``, which reads the routed
delay of every net arc from the routed wires, and keeps the result in
``build/cdc/ram``. For every LUT RAM cell it sums:

* the slowest stage into the write ports, that is the routed arc into the
  RAMW slice or the write enable plus the clock-to-output or LUT delay of its
  driver
* the write clock to output delay of the RAM
* the slowest routed path from the RAM output through LUTs and carry chains
  to a register or block RAM input, with its setup

Each cell figure is the largest of the three values that the Trellis timing
database gives for the speed grade. The write stage ends before the write edge and
belongs to the write clock's own timing, so counting it on top only makes the
figure larger. The check then also fails when:

* ``routed.json`` is missing, nextpnr fails or runs past 15 minutes, or an arc
  of a traced path is not routed
* a LUT RAM row matches no cell, or a cell of a row reaches a register of
  unknown clock
* any LUT RAM of the design is written on one clock and read on another
  without a row that names it

Pairs of one clock (a rising edge to a falling edge) are timed by nextpnr and
are shown but not judged. ``make cdc-check-bad`` copies the first run and the
table, breaks one thing in each copy (a bound cut 0.01 ns below its routed
figure, a missing row, a bound that differs from this note, a wrong header, a
missing run, a log cut before routing, an unparsable line, a report without
paths, a report that disagrees with the log), and passes only when the
untouched copy passes and every broken copy fails for its own reason. With
LUT RAM rows it adds four cases: a LUT RAM bound cut 0.01 ns below its figure,
a row that matches no cell, a missing LUT RAM row and a run without
``routed.json``.
``make cdc-check-clocking`` runs both on the clocking-only build.

What the figures do not show:

* the LUT RAM paths X51 to X55, which the check sums itself as above
* clock insertion delay and skew, which add to the skew between Gray pointer
  bits (a few hundred picoseconds on the global network)
* shortest paths, which no crossing here needs
* the I/O logic paths of X18, X44 and X45
* edge and primary clock routes, which nextpnr gives zero delay (weakness 1)
* any path of a pair but its worst. A pair is judged on its tightest bound
  even when the worst path belongs to a crossing with a looser one (the data
  of X28, for example), so such a result fails and needs a look at the path
  that the check names.

Routed figures
--------------

No seed of the full image had finished routing when this note was written,
so ``make cdc-check`` fails on it with ``report.json missing`` for every
seed. Four static-placer seeds were stopped while routing, and a fifth
placement was run without routing. Their post-placement estimates are not
routed figures and are not judged, but they already exceed 8 ns on three
pairs, ``core_clk`` to ``tx_clk`` (8.10 to 11.69 ns), ``core_clk`` to
``rgmii_rxc[n]`` (up to 9.05 ns) and ``tx_clk`` to ``rgmii_rxc[n]`` (up to
10.35 ns). The log names no path at that stage, and we
expect the routed check to fail on these pairs. The synthesized netlist
shows why. Between ``core_clk`` and ``tx_clk`` the ``PORT_ENABLE`` bits
reached 717 flops of the dispatcher through up to 13 levels of logic (X40,
now taken through a synchronizer per port), and the board address and
``SOURCE_IP`` reached the transmitters through the address adder (X38). Into
``rgmii_rxc[n]`` the same adder fed the receivers' address compare through
up to 10 levels (X39). The adder now sits on the core side ahead of the hold
register, and both crossings copy register to register under a toggle, so no
logic is left on their paths. From ``tx_clk`` to
``rgmii_rxc[n]`` there is no logic at all, and the long estimate is
``tx_rst`` routed to the receivers' reset synchronizers (X9), whose own bound
is 32 ns. That pair would fail only because it is judged on the 8 ns
latency budget of the toggles X29 and X31.

The clocking-only build's four routed seeds pass
(``make cdc-check-clocking``):

=====================================  =====  ======  ======  ======  ======
Pair                                   Bound  Seed 1  Seed 2  Seed 3  Seed 4
=====================================  =====  ======  ======  ======  ======
``<async>`` to ``<async>``             100    3.13    3.13    3.13    3.13
``<async>`` to ``core_clk``            12.5   4.97    4.90    4.88    4.89
``<async>`` to ``ref_clk_in``          25     2.66    2.95    2.51    3.12
``<async>`` to ``rgmii_rxc[0]``        8      4.17    4.51    4.14    4.27
``<async>`` to ``rgmii_rxc[1]``        8      4.06    4.26    4.12    4.19
``<async>`` to ``rgmii_rxc[2]``        8      4.32    4.30    4.22    4.09
``core_clk`` to ``<async>``            100    3.76    3.76    3.76    3.50
``core_clk`` to word clock             45     2.41    2.30    2.46    2.34
``ref_clk_in`` to ``core_clk``         12.5   0.91    0.92    0.77    0.92
``rgmii_rxc[0]`` to ``core_clk``       12.5   0.92    0.92    0.77    0.77
``rgmii_rxc[1]`` to ``core_clk``       12.5   0.92    0.76    0.92    0.92
``rgmii_rxc[2]`` to ``core_clk``       12.5   0.92    0.92    0.79    0.92
``tx_clk`` to ``<async>``              1000   4.48    4.16    4.87    4.47
word clock to ``core_clk``             12.5   0.93    0.91    0.91    0.93
=====================================  =====  ======  ======  ======  ======

The least margin is 3.49 ns, on ``<async>`` to ``rgmii_rxc[0]`` of seed 2.

The LUT RAM rows were checked on three routed seeds of the full image
(``make cdc-check`` with ``CDC_SEEDS`` set to them), which predate the
IDDRX1F sampling of X18. All five rows are within bound:

========================================  =====  ======  ======  ======
LUT RAM to reading clock                  Bound  Seed 1  Seed 2  Seed 3
========================================  =====  ======  ======  ======
``desc_fifo`` words to ``tx_clk``         24     10.73   10.43   9.59
``free_fifo`` words to ``core_clk``       37.5   8.86    9.34    8.96
skew tag records to ``core_clk``          12.5   7.07    8.42    6.73
``reply_fifo`` words to ``tx_clk``        24     6.34    6.47    6.57
``request_fifo`` words to ``core_clk``    37.5   11.23   11.26   10.58
========================================  =====  ======  ======  ======

No other LUT RAM of those seeds is read in a clock other than its write
clock. The same runs fail the check on ``core_clk`` to ``rgmii_rxc[n]``
(8.17 to 8.81 ns) and on ``core_clk`` to ``tx_clk`` (9.00 ns in seed 3),
whose worst paths run from ``timing.sequence_unit.settings`` to the ports.
A copy of the table with the tag record bound cut to 8.41 ns fails on seed 2
with ``8.423 ns in seed-2 exceeds the bound of 8.41 ns (X52)``.

Weaknesses
----------

These crossings are not safe by construction, or rest on something the check
cannot see. The timing data line (X18) is not among them, because it is
sampled at a measured phase in the I/O logic, and neither are the LUT RAM
paths (X51 to X55), which the check bounds from the routed nets.

1. One CLKDIVF, on the right side, divides the bridged edge clock for both
   sides, so the left side's IDDRX2F take their edge clock and their word
   clock over different routes. The gearing rules of the High-Speed I/O
   application note want each word clock divided from the gearbox's own edge
   clock. The nextpnr 0.11.1 packer rejects both ways to get there. Two
   dividers of the one bridged edge clock are both put on the right divider
   site, and a second bridge with its own synchronizer is put on the sites of
   the first, whatever site the RTL asks for (run record clocking-dividers).
   nextpnr also routes both clocks with zero delay, so the routed design gives
   no figure. The skew is therefore bounded nowhere.
2. Both main PLLs run their VCO at 400 MHz, the data sheet minimum, because
   200 and 80 MHz share no other VCO in range. With the assumed +-100 ppm of
   the reference and the oscillator the VCO can run 40 kHz below the minimum
   (clock plan, PLLs).

No synchronizer of the image takes logic of asynchronous signals. Every PLL
lock has its own synchronizer in each domain that reads it (X16, X48, and the
TX locks of the clocking-only build), and the chosen lock, the power-up reset
and the clocking-only TX reset are picked or combined behind them. The reset
requests that combine flops of two domains are ORs, which rule R covers.

A ``SKEW_WINDOW`` of 4, the smallest allowed, is below the 4.1 samples of
latency in the specification's skew buffer table. Rule K still holds, but the
lanes then read as stale.
