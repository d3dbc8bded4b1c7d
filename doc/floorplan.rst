Floorplan
=========

Without guidance the placer groups the units by kind rather than by chain,
so every chain crosses the device several times. ``flow/floorplan.py`` runs
in nextpnr-ecp5 before placement (``--pre-place``). It plans a rectangular
region for each ASIC chain beside its LVDS pins and for the receive domain of
each Ethernet port beside its RGMII pins, and binds every block RAM and
multiplier of a region to a site inside it. The frame builder, register
block, timing core and the rest of each port stay free.

The script reads everything it needs from the packed design: the sites of
each kind from the device, the pin positions from the ``BEL`` attributes of
the I/O cells, and the units from the cell names. Pins, cell counts and
region sizes therefore follow the netlist and the pin plan without edits.

Units
-----

* A chain is every cell named ``g_asic[i].*`` (link receiver, skew buffer,
  engine, suppressor and the chain's reset copies).
* A port's receive domain is every flip-flop clocked by ``rgmii_rxc[i]``,
  plus the logic cells whose outputs feed only that domain. The rest of the
  port (TX and request path) is left to follow the frame builder.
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

A chain region must also hold free block RAM and multiplier sites for all of
its hard blocks (17 block RAMs and 5 multipliers). Block RAM is the scarce
kind (197 of 208 used, in four rows of 52 sites), so chains 0 to 7 claim
their sites in turn, each taking the free sites nearest its pins. Later
chains find the rows near their pins partly taken and grow further, which is
why chains 5 to 7 get regions of more than half a side. The port regions
hold no hard block.

Regions may overlap. The other 61 block RAMs (frame builder, register block,
injectors, stored packet and the ports) are not bound and take 61 of the 72
sites that no chain claimed.

Hard block anchors
------------------

Within a chain the block RAMs are bound in the order of the data flow (link
receiver, skew buffer, engine, suppressor), so the link receiver's RAM takes
the site nearest the pins and the suppressors' output buffers sit furthest in.
The static placer keeps bound cells fixed while it spreads the logic, so each
chain's logic gathers around its own hard blocks. The binding is weak, so the
annealer can still move a block afterwards.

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
(region, corners, cell counts by kind and fill) is written to
``seed-N/floorplan.log``.
