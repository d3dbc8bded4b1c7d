Floorplan
=========

Without guidance the placer groups the units by kind rather than by chain,
so every chain crosses the device several times. ``flow/floorplan.py`` runs
in nextpnr-ecp5 before placement (``--pre-place``). It plans a rectangular
region for each ASIC chain beside its LVDS pins and for the receive domain of
each Ethernet port beside its RGMII pins, and binds every block RAM and
multiplier of a region to a site inside it. It also binds the reset copies
that drive a chain's link side or a port's receive domain to a slice among
their loads. The frame builder, register block, timing core and the rest of
each port stay free.

The script reads everything it needs from the packed design: the sites of
each kind from the device, the pin positions from the ``BEL`` attributes of
the I/O cells, and the units from the cell names. Pins, cell counts and
region sizes therefore follow the netlist and the pin plan without edits.

Units
-----

* A chain is every cell named ``g_asic[i].*`` (link receiver, skew buffer,
  engine, suppressor and the chain's reset copies).
* A port's receive domain is every flip-flop clocked by ``rgmii_rxc[i]``,
  every block RAM with both ports on that clock (the stage RAM), and the
  logic cells whose outputs feed only that domain. The rest of the port (TX
  and request path) is left to follow the frame builder.
* Carry cells that the packer adds or renames (``$nextpnr_CCU2C_*``) join
  the unit of the carry chain they feed. A chain split between two regions
  cannot be legalised.

Region sizes
------------

Each region starts as one row at its own side of the device, level with the
centre of its pins. It grows by rows, alternately down and up, until it is
``MAX_HEIGHT`` tall, then inwards by columns until it is ``MAX_WIDTH`` wide,
and then by rows again, until it holds its unit:

==================  =======  ================================================
Setting             Value    Meaning
==================  =======  ================================================
``FILL``            0.6      largest share of the logic cells and flip-flops
                             of a region that the unit may use
``RAM_FILL``        0.5      the same for LUT RAM sites
``CHAIN_WIDTH``     58       starting width of a chain region, in columns
``PORT_WIDTH``      24       starting width of a port region
``MAX_HEIGHT``      40       height at which a region starts to widen
``MAX_WIDTH``       62       width at which it grows by rows again
==================  =======  ================================================

A region must also hold free block RAM and multiplier sites for all of its
hard blocks (17 block RAMs and 9 multipliers for a chain, the stage RAM for a
port). Block RAM is the scarce kind (197 of 208 used, in four rows of 52
sites, at rows 22, 46, 70 and 82). The ports claim their sites first, then
chains 0 to 7 in turn, each taking the free sites nearest its pins. The RX
pins sit in rows 47 to 56 and the nearest block RAM row is row 46, so each
port region grows down to it. Later chains find the rows near their pins
partly taken and grow further, which is why chains 5 to 7 get regions of
more than half a side.

Regions may overlap. The other 58 block RAMs (frame builder, register block,
injectors, stored packet and the rest of the ports) are not bound and take
58 of the 69 sites that no region claimed.

Hard block anchors
------------------

Within a chain the block RAMs are bound in the order of the data flow (link
receiver, skew buffer, engine, suppressor), so the link receiver's RAM takes
the site nearest the pins and the suppressor sits furthest in. The link
receiver, skew buffer and engine each take the free sites nearest the pins.

The suppressor's nine block RAMs are bound as one group instead. The group
starts at the free site nearest the pins and takes the free sites nearest to
that one, with a row step counted as four columns, so it stays in one row
where the row has room. The event queue (``queue.mem``, three blocks) takes
the middle of the group, and the store banks and output buffer its ends.
The pass count reaches the queue's read enable through ``queue_pop`` in one
``core_clk`` cycle. Before this rule the queue came last in name order and
was bound to the chain's furthest sites, up to 46 rows from the rest of the
suppressor.

Each port's stage RAM is bound to the free site nearest its RX pins.

The static placer keeps bound cells fixed while it spreads the logic, so
each unit's logic gathers around its own hard blocks. The binding is weak, so
the annealer can still move a block afterwards.

Reset copy anchors
------------------

The word reset copy of a chain (the flip-flop that drives
``g_asic[i].word_rst``) resets every flip-flop of its link receiver and skew
buffer. Left free, it was placed up to 140 tiles from its links. The script
binds it to an empty slice halfway between the centre of the chain's lane
pins and the centre of its link and skew buffer block RAMs.

The RX-side resets of each port (the drivers of ``g_port[i].port_unit.rx_rst``
and ``rx_core_rst``) are bound to empty slices beside the port's stage RAM,
so the receive domain has two fixed points at its pins besides the input
registers.

The word reset copy takes its D input from a LUT (the OR of the link's own
reset and its side's word hold) that feeds nothing else, so the packer puts
the two into one slice and the annealer moves them as a pair. Both are bound,
to the first LUT and flip-flop of one slice. With the flip-flop bound alone,
nextpnr stopped at the start of the annealer on an assertion
(``slot == nullptr``). A paired LUT that uses carry, wide-function or RAM
ports stops the script with an error.

The script finds each reset copy as the driver of its net. It stops with an
error if a net is missing or is not driven by a flip-flop, because an anchor
that silently went missing would only show as a slower clock.

Holding cells to regions
------------------------

The regions are created in every run, but cells are held to them only with
``FLOORPLAN_REGIONS=1``. nextpnr-ecp5 0.11.1 does not honour regions in a
way that finishes on this design:

* the static placer ignores regions while it spreads the cells and applies
  them only in strict legalisation, which did not finish in 14 to 41 minutes
  for any set of regions we tried, against 14 to 21 s without regions;
* the HeAP placer also solves without regions and then clamps its
  legalisation search to the region, starting at the region edge nearest the
  solved position. In its first iteration it gave up after 10,000 attempts,
  on a carry chain of port 0 and, with carry chains left free, on a logic
  cell of engine 7.

The runs are in ``runs/floorplan-first/record.rst``.

Use
---

``make flow-full`` passes the script to ``flow/pnr.sh`` through
``FLOW_FLOORPLAN``, and the hash stamp of each seed includes the script, so a
change to it reruns placement. ``make flow-full FLOW_FLOORPLAN=`` places
without it. The clocking image has no chains and runs without it. The plan
(region, corners, cell counts by kind and fill) and the site of every
anchored cell are written to ``seed-N/floorplan.log``.
