Neighbor table integration notes
================================

``nbr_table`` is delivered as one hard block, a 4:1 rectangle with its long north edge against route lookup and its
long south edge against egress rewrite. It has one clock, one reset and two modes. The ports and their protocols are
specified in "Neighbor table interface", and the design in "Neighbor table design plan". These notes give what the
chip needs to place, connect, time and test the block.

Pins
----

Port ``p`` of every per-port vector sits west of port ``p + 1`` on its edge. The pins of one port are grouped over its
slice, an eighth of the block's width, so port ``p`` of route lookup and of egress rewrite should be placed above and
below slice ``p``. The exact pin positions are in the LEF view.

=======  ==================================================================  ======================================
Edge     Pins                                                                Order
=======  ==================================================================  ======================================
North    ``clk``, ``lookup_valid``, ``lookup_index``, ``lookup_ready``       ports 0 to 7 west to east, ``clk``
                                                                             between the port 3 and port 4 groups
South    ``resp_valid``, ``resp_hit``, ``resp_uncorrectable``,               ports 0 to 7 west to east
         ``resp_mac``, ``resp_egress``
West     ``rst_n``, ``cfg_in_*``, ``cfg_out_*``, ``scan_en``, ``scan_in``
East     ``scan_out``
=======  ==================================================================  ======================================

Clock and reset
---------------

``clk`` is the only clock, used in operation and in scan shift. Inside the block it drives one tree from the pin, and
the Liberty model gives the port timing relative to the ``clk`` pin, with the block's own insertion delay included.

``rst_n`` is active low and asynchronous at the pin, and is synchronized inside. Its minimum length, the sequence at
the ports and the time until the block accepts again are given in "Neighbor table interface", section "Reset". The
clock must run during reset.

A reset of this block does not reset the forwarding pipelines or the management ring. Lookups that the block accepted
before the reset are dropped without a response, so each forwarding pipeline must drop its record of unanswered
lookups when it resets this block. On the configuration return stream, an answer cut by the reset is recognized by the
reset notice that follows it, a packet longer than any answer ("Neighbor table interface", section "Reset notice").
The sender must then treat every packet that it sent without an answer as lost.

Port timing
-----------

The block is timed with the following external delays, relative to ``clk`` at the pin. The minimum delay is 0 on every
port. The clock uncertainty is 25 ps for setup and 8 ps for hold, every input is driven by a ``BUFx4_ASAP7_75t_R``,
and every output drives 5 fF. Setup is checked at SS, 0.63 V and 100 C with OCV, and hold at SS and FF.

==================================  =======  ============  =============
Ports                               Mode     Input delay   Output delay
==================================  =======  ============  =============
``lookup_valid``, ``lookup_index``  func     375 ps
``lookup_ready``                    func                   375 ps
``resp_*``                          func                   333 ps
``cfg_in_*``, ``cfg_out_*``         func     458 ps        458 ps
All ports                           shift    5.0 ns        5.0 ns
==================================  =======  ============  =============

The configuration ports leave more of the cycle outside the block because the management ring is far from it. Every
functional input goes straight into a register and every functional output comes from one, except ``cfg_out_ready``,
which loads the answer output registers directly within the same budget. The shift-mode delays are half the shift
period.

Scan
----

The block has eight scan chains, stitched by placement, with ``scan_in`` on the west edge and ``scan_out`` on the east
edge. Every flop except the first stage of the reset synchronizer is on a chain. ``scan_en`` selects shift and is also
the test enable of every clock gate, so all internal clocks run while it is high. It must be held low in operation.
Shift runs on ``clk`` at 100 MHz. The chains can be traced in the netlist view, and their lengths are recorded in the
run records.

Power
-----

The supply pins are the block's M9 straps for VDD and VSS, and the chip grid connects to them. Inside, the block has
M1 and M2 rails, M5 straps and an M8 and M9 mesh, and it routes signals on M1 to M7. Its power budget is given in
"Neighbor table design plan", section "Power grid".

The static IR-drop limit of 2.5% per rail is this block's share, from its M9 pins to its cells. The drop of the chip
grid up to those pins adds to it, so the chip budget must leave room for both.

Hand-off views
--------------

``make`` builds the views from the routed database, from a clean checkout and the installed tools.

=========  ===================================================================================================
View       Contents
=========  ===================================================================================================
GDS        routed layout of the block
LEF        abstract with the outline, pin shapes, supply straps and routing obstructions
Liberty    timing model of the ports, one per corner (SS and FF)
Netlist    Verilog of the routed block, with scan chains, clock gates and SRAM macros
SPEF       parasitics of the routed block
SDC        the block's constraints, one file per mode (``func`` and ``shift``)
=========  ===================================================================================================

Status
------

The block is signed off only when one full sign-off run passes at every level and the project's own checks pass. The
README gives the current sign-off status and lists what is still open. Until RTL freeze, which has not been declared,
the outline and the pin positions can still change. Timing that rests on the SRAM models is an estimate, because the
SRAM Liberty is typical only and is derated at SS.