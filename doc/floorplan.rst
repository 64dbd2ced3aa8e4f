Neighbor table floorplan record
===============================

``nbr_table`` is laid out as eight slices side by side, slice 0 at the west end. Each slice holds its port's front end
in the north band, its two bank SRAMs and the bank channel between them in the SRAM row across the middle, and its
reorder SRAM and response logic in the south band. This record describes the floorplan as it was built, for anyone who
integrates the block or changes it. The plan and its reasons are given in "Neighbor table design plan", section
"Floorplan", and what the chip sees at the block's boundary in "Neighbor table integration notes".

The tables under Tables are generated from run 22's final database, the released block of release 1.4, its sign-off
IR drop reports and its clock reports by ``make floorplan-record``, which needs a finished ``make signoff`` and is run
again after every clean run ("Run records", section "Run 22, release 1.4"). Release 1.4 is release 1.3's base layers
with a metal-only change, so the places, the grid and the tree are run 20's. Figures in the text name their run, mostly run 6, the first clean
``make signoff``. The floorplan, the grid and the pins are the same in both runs, and the clock tree is not.

Outline and rows
----------------

The die is 392.688 x 99.36 um, and the core sits 1.08 um inside it on every side. The core is 360 rows of 0.27 um high
and eight slices of 48.816 um wide. Both follow from the synthesis area at 50% starting utilization, as derived in
"Neighbor table design plan", section "RTL freeze". The slice pitch is a multiple of 0.432 um, the step that the
placement sites and the M3 to M5 tracks share, so every slice boundary lies on all of these grids.

The floorplan stage computes the outline from the synthesis area each time it runs. A change of the RTL or of
``UTILIZATION`` therefore moves the outline, and every macro, pin and strap with it.

Rows alternate between R0 and MX, so neighbouring rows share a supply rail. The tap cell step cuts the rows around the
macros. Above the SRAM row every row runs the full width, and below it the reorder SRAMs split each row into eight
segments, which with the eight channels makes 2,194 row segments.

Bands
-----

The bank SRAMs stand in one row, 42 um high, which leaves a north band of 27.144 um and a south band of 28.056 um. The
plan centres the row, but the reorder SRAMs are 28 um high and stand on the core's south edge. The floorplan stage
therefore raises the row just clear of them, to the next multiple of 48 nm, and the south band comes out 0.9 um taller
than the north band.

The table Flops by unit and band shows where placement put the registers. The port front ends and the request crossbar
fill the north band, and the reorder buffers and the response crossbar the south band. The SRAM row holds the bank
channels, and with them about half of the bank controllers' flops and most of the tag delay lines. Most of the other
bank controller flops sit in the south band. The plan puts the tag delay lines in the south band, but their five
stages lie between the launch register in the north band and the capture register in the south band, and placement
drew most of them into the channels. The registers at the top level of the hierarchy lie mostly in the SRAM row (the
configuration bus among them) and in the south band (the port output registers among them).

Channels and keep-outs
----------------------

Each slice's lower bank SRAM stands at the slice's west end and its upper SRAM at the east end. Neighbouring slices
put their SRAMs back to back, and the outer SRAMs of slices 0 and 7 stand on the core's sides, so the eight bank
channels of 15.376 um are the only gaps in the SRAM row.

The block has no placement blockage, no macro halo and no routing obstruction of its own. The keep-out around the
macros comes only from the cut rows. The tap cell step stops the rows 1 um short of a macro's sides and at least two
rows short of its top and bottom, which on the site and row grids leaves 1.046 um beside the bank SRAMs, 0.786 um
below and 0.684 um above them, and 13.284 um of rows in each channel. The gaps give room for pin access. The kit's
default macro halo of 10 um must not be used, because it would leave no rows in the channels. The tap step fails if
any point of a row segment, the short ones in the channels included, lies more than 25 um from a tap in its row.

No row passes under a reorder SRAM, which stands 0.024 um above the core's edge, or between it and the bank SRAM
above, 0.032 um away.

Macros
------

The floorplan stage places the 24 macros from the slice number in their instance names and fixes them (status FIRM).
Every macro stands at a height that is a multiple of 48 nm, because the macros' M4 pins must fall on the M4 tracks,
which start at the die's origin.

The lower bank SRAM is mirrored (MY) so that its pins face east, and the upper one stands unmirrored (R0) with its
pins west. Both therefore face the channel, where the bank controller takes the read data, so the read path of each
SRAM crosses only its own channel. Back to back placement keeps the channels as wide as the row allows.

The reorder SRAM (R0, pins west) stands on the core's south edge at the slice's east end, under the upper bank SRAM,
with its pins towards the slice's response logic. It fills the south band's height, so the slice's response pins stop
1 um short of it. Standing on the edge, it leaves no strip of rows below it that the power grid could not reach.

Pins
----

Pins are spread evenly over a span of their edge and centred on the tracks of their layer, M5 on the north and south
edges and M4 on the west and east edges. Each lookup port's 14 pins span its slice, at 3.504 um, and ``clk`` sits at
196.332 um in the gap between ports 3 and 4, at the middle of the core. Each response port's 59 pins run from its
slice's west end to the reorder SRAM, at 0.672 um.

The bank SRAMs stand flush with the core's sides, so the west and east pins use only the north and south bands. On the
west edge the north band holds ``scan_in[7:4]`` and the configuration input, and the south band ``scan_in[3:0]``,
``scan_en``, ``rst_n`` and the configuration output. On the east edge each band holds four ``scan_out`` pins. The
order that the chip must follow is given in "Neighbor table integration notes", section "Pins".

Power grid
----------

The grid has rails on M1 and M2 along every row boundary, vertical straps on M5, and a mesh of horizontal M8 and
vertical M9 straps. The M9 straps are the block's supply pins. M3, M4, M6 and M7 carry only the metal of the via
stacks. The widths and pitches in the table Power straps and rails match the flow's grid settings layer by layer, and
so do the spacing between the nets and the cut pitches of the stacks.

Each reorder SRAM gets four more M5 straps per net, 2.16 um apart, because these SRAMs draw the most current per area.
The bank SRAMs have M4 supply stripes across the whole macro, and the core's M5 straps that cross them connect to them
with the M4 to M5 vias. The M5 to M8 stacks keep six rows of cuts, so their M6 metal is 0.454 um tall, below the kit's
0.64 um limit on M6 width, and the M8 straps stand 7.2 um apart to make up for the fewer cuts. "Neighbor table design
plan", section "Power grid", gives the reasons and the loads.

Sign-off found a static drop of 13.6 mV (1.94%) on ``VDD`` and 15.0 mV (2.15%) on ``VSS`` in run 6, within the budget
per rail that the plan sets. Both worst points are at slice 7's reorder SRAM. The drop rests on the typical-only SRAM
models and the specification's macro power, so it is an estimate. How the chip grid meets the M9 pins is described in
"Neighbor table integration notes", section "Power grid".

Clock
-----

``clk`` enters on the north edge and drives one BUFx24 beside the pin. That buffer drives the root of the gated tree
and a chain of three BUFx24 delay buffers that the builder puts ahead of the free tree's root, and together they reach
every register and every SRAM clock pin. The tree has 171 clock gates, all ``ICGx4_ASAP7_75t_L``. The RTL
instantiates ICGx1, and the clock tree stage swaps every gate to ICGx4, because an ICGx1 takes about 220 ps to drive an
SRAM clock pin. Of the gates, 32 drive one SRAM clock pin each (one per bank SRAM, and a read and a write clock per
reorder SRAM). The other 139 gate register groups of 15 to 77 registers, 7,946 registers in all, and 2,205 registers
hang on the free tree, the 68 spare flops among them.

The tree builder used BUFx24, BUFx12 and BUFx8 repeaters. Below the gates, 1,160 of its BUFx24 that drive loads within
50 um become BUFx12. The balance step that follows added 1,177 BUFx4 delay buffers ahead of the early branches, 730
on placement estimates and 447 on resistance-aware global routes, and the port-register step after its last round
found nothing to take out or put in ("Neighbor table design plan", section "Clocking, scan and clock gating"). In run
20 a register sits 7 to 14 buffers below the ``clk`` pin, 0 to 5 of them balance buffers, and an SRAM clock pin 7 to
12 (``make clock-report`` gives the figures of every register group).

The clock report of run 20's final database, extracted, gives the registers an insertion delay of 396.9 to 456.7 ps
at SS (mean 420.8 ps) and 250.5 to 292.3 ps at FF (mean 266.8 ps). The SRAM clock pins arrive earlier, which helps
their read paths. The report's SRAM group counts 24 of the 32 SRAM clock pins that the netlist has, and which ones it
leaves out has not been checked. The 833 port registers that the report finds arrive from 396.9 to 446.5 ps at SS and
from 254.9 to 282.4 ps at FF. Sign-off judges the port registers on its own set of registers and its own mean, and
its result is given in "Neighbor table integration notes", section "Port timing".

Scan chains
-----------

Every flop except the reset synchronizer's first stage (``u_reset_sync.stage1``) is a scan flop on one of eight
chains. After global placement the flops are first split by height into eight groups of equal count and stitched
from west to east, so that placement and repair see a chain. Once the tree is balanced the chains are stitched again
by clock leaf: the flops of one leaf net follow each other, the leaves are dealt to eight bands by height (chain 0 in
the south) and evened out to one flop, and each chain visits its band's leaves from west to east, from
``scan_in[k]`` to ``scan_out[k]``. In run 20 each chain has 1,268 or 1,269 flops, the 68 spare flops among them, on
1,792 leaf nets, and 176 of the 1,803 hops between leaves go to a leaf clocked more than 5 ps later at FF. The scan
wire, counted from each flop to the one ahead of it, is 27.2 mm, against 39.9 mm stitched by location on the same
placement.

Between flops the chains pass through the hold delay cells that the repair added on scan inputs, 547 of them in run
20 against 3,464 in run 16. Because the chains are stitched by placement and by the tree, their members and lengths
can change from run to run. "Neighbor table integration notes", section "Scan", gives the pin positions and the
polarity of each chain.

Spare cells
-----------

1,000 spare cells stand in 50 clusters for later metal-only changes ("Neighbor table design plan", section "Spare
cells"). The global placement stage adds them (``flow/spares.tcl``) after the placer has run, each on the legal site
nearest its cluster's centre, and leaves them FIRM. Per slice there are two full clusters in the north band at the
band's centre height, a quarter of the slice pitch either side of the channel's centre line, and a small cluster at
each mouth of the bank channel, in the first row outside it. The south band has two clusters in each gap between the
reorder SRAMs, at the band's centre height, and the westmost channel, which holds most of the configuration agent,
two full clusters inside it. The spare flops are on the free clock tree and in the chains. The tables at the end list
the clusters, their cells, the spares that release 1.4's change used (one AO22 in each of eight clusters) and the
farthest distance from a standard cell to a spare of each kind, as placed and among the spares left, generated by
``scripts/spare_report.py`` from the same final database with the change's record of its edits.

Changing the floorplan
----------------------

Each part of the floorplan is made by one step of the floorplan stage. The outline comes from the synthesis area and
``UTILIZATION``, the macros from the slice structure (``flow/macros.tcl``), the pins from the port order and the band
and slice figures of the macro step (``flow/pins.tcl``), the rows and taps from ``flow/taps.tcl`` and the grid from
``flow/pdn.tcl``. The macro step stops if a bank channel would be narrower than 12 um or the north band lower
than 20 um. The M8 pitch is bound to the wire capacity of the response buses ("Neighbor table design plan", section
"Wire capacity"), so a grid change needs that count again.

After a change, ``make check-floorplan`` holds a stage database to the plan (outline, utilization, macro orientation
and pin sides, channels, pin sides and order, chains and routing layers). This record checks nothing. It is
regenerated from the next clean run.

Tables
------

.. include:: floorplan_tables.rst

.. include:: spare_tables.rst
