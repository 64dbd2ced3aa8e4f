Read-back of the hand-off views
===============================

The hand-off views are read back the way the chip reads them. ``make view-readback`` runs
``scripts/view_readback.tcl`` once at SS and once at FF. Each session reads the kit's technology and cell LEFs, the
block's LEF abstract and the block's Liberty model of that corner, generates a Verilog top whose only instance is
``nbr_table``, and applies the port budgets of the ``func`` SDC to the top's ports. It fails on a pin that is missing
from either view, a direction that differs, a budgeted port without an arc or a path, and a missing clock insertion.

The views read here come from run 6's final database. ``make views`` wrote them again from that database, and the LEF,
the netlist and the three Liberty models are identical to run 6's own, byte for byte. The commands were as follows,
where ``-o finish`` keeps make from building the flow again::

    make -o finish views DB_DIR=<folder with run 6's final database> WORK_DIR=<work folder> THREADS=2
    make view-readback DB_DIR=<folder with run 6's final database> WORK_DIR=<work folder> THREADS=2

Both read-back sessions passed, in about 2 s each.

Pins
----

Every one of the 673 signal pins is in both views with the same direction (150 inputs, 523 outputs). The supply pins
``VDD`` and ``VSS`` are power and ground pins in the LEF view but plain inputs in the Liberty view, because
``write_timing_model`` writes no ``pg_pin`` groups. A chip flow that expects ``pg_pin`` groups will see two extra
signal inputs without arcs.

Port budgets
------------

The functional SDC is run with its commands recorded and then applied to the top. The clock (833 ps, 25 ps setup and
8 ps hold uncertainty), the input and output delays, the ``BUFx4_ASAP7_75t_R`` drivers of the data inputs, the 5 fF
loads and the two ``rst_n`` exceptions are applied as the SDC gives them. Its six derates and the sign-off procedures that
it sources are left out, since the model already holds the block's derated delays. The budgets count from the clock
edge at the top's ``clk`` pin, while the block's own SDC counts them from the mean clock arrival at its registers
(364.8 ps at SS and 227.2 ps at FF in run 6). Inputs therefore gain about that arrival on setup and lose it on hold,
and outputs the reverse, so the negative slacks below show the insertion and not a miss of the block.

Worst slack of each port group in run 6's models, in ps:

==============================================================  ==========  ==========  =========  =========
Ports                                                           Setup, SS   Hold, SS    Setup, FF  Hold, FF
==============================================================  ==========  ==========  =========  =========
``lookup_valid``, ``lookup_index`` (104, input 375 ps)          407.8       -245.5      455.9      -174.6
``lookup_ready`` (8, output 375 ps)                             -151.7      483.2       84.8       294.4
``resp_*`` (472, output 333 ps)                                 -72.4       429.3       136.5      256.5
``cfg_in_*`` and ``cfg_out_ready`` (35, input 458 ps)           397.1       -253.4      422.9      -195.5
``cfg_in_ready`` and ``cfg_out_*`` (35, output 458 ps)          -220.2      455.1       4.1        283.0
``rst_n`` (1, 833 ps maximum delay)                             1108.0      none        1030.2     none
``scan_in`` (8, input 417 ps)                                   445.5       -223.0      475.6      -165.5
``scan_out`` (8, output 417 ps)                                 -132.6      423.8       76.8       255.5
==============================================================  ==========  ==========  =========  =========

Every input has one setup and one hold arc, except ``rst_n``, which has a setup arc only, as its hold is a false
path. Every output has one clock-to-output arc. ``scan_en`` has no arc and no budget, and ``clk`` carries the clock
insertion.

Clock insertion
---------------

The model carries the insertion as the clock tree path of ``clk``, which the top reports as internal clock latency:

======  ===================  ===================
Corner  Rising edge (ps)     Falling edge (ps)
======  ===================  ===================
SS      283.9 to 394.4       298.7 to 423.4
FF      177.1 to 262.1       181.9 to 274.4
======  ===================  ===================

Against the flat analysis
-------------------------

Two ports were traced at SS on the final database with the SPEF and the ``func`` SDC, after taking out the delay of
the ``clk`` driver that the flat analysis counts and the model leaves to the chip. The model's clock-to-output delay
of ``lookup_ready[2]`` is 584.7 ps against 611.0 ps in the flat analysis, and its hold constraint on
``lookup_index[38]`` is 239.1 ps against 259.6 ps. The model is thus 20 to 26 ps optimistic on these two ports.

The gap was split on run 9's final database and views, at SS, for ``lookup_ready[2]``. Run 9's model reads -151.3 ps
of setup slack at the top against a required time of 433 ps (833 - 375 - 25), so its clock-to-output delay is
584.3 ps. The flat analysis gives:

=================================================================  ===========
Flat analysis of ``lookup_ready[2]``, SS, run 9                    Arrival (ps)
=================================================================  ===========
``func`` SDC, less the 24.6 ps of the ``clk`` driver                610.8
the model's SDC (no drivers, so an ideal edge at ``clk``)           598.8
the model's SDC without its ``set_timing_derate`` lines             570.3
=================================================================  ===========

So 12.0 ps of the gap is the slew of the ``clk`` driver, which slows the root buffer in the flat analysis and which
the model leaves to the chip's own clock buffer. The other 14.5 ps lies between the derated (598.8 ps) and the
non-derated (570.3 ps) flat figures: the model holds about half of the 28.5 ps that the 5% late derate adds on this path
(launch clock 378.6 ps, data 220.2 ps in the derated flat analysis). Neither part alone gives 14.5 ps at 5%, and where
``write_timing_model`` drops the rest was not traced. A chip that times the block by this model should allow about
2.5% of the block's clock-to-output delays and hold constraints as margin at its ports, or time the block flat.

Failing inputs
--------------

The read-back was run once on a copy of the LEF view without ``resp_hit[3]`` and once on a copy of the SS model
without ``rst_n``. Both stopped ``make view-readback`` with an error::

    readback: FAIL pin resp_hit[3] is in the Liberty view but not in the LEF view
    readback: FAIL resp_hit[3] is no pin of the macro under the top
    readback: FAIL, 2 problems with the slow views

    readback: FAIL pin rst_n is in the LEF view but not in the Liberty view
    readback: FAIL rst_n has no arc in the model
    readback: FAIL rst_n has no setup path
    readback: FAIL, 3 problems with the slow views

The second case also gave ``ORD-2002``, ``ORD-2001`` and ``STA-0201`` warnings for the missing pin.

Warnings
--------

The read-back sessions on run 6's views gave no warning. ``make views`` gave the following:

- ``STA-1140`` (``fakeram_256x64`` and ``fakeregfile_64x64`` read again) and 28 ``STA-1111`` lines (the FF library of
  the SIMPLE RVT cells has ``HAxp5``, ``XNOR2`` and ``XOR2`` arcs that the SS library lacks) in both SDC sessions,
  which load all three corners. The flow's stages that load two corners give the same lines.
- ``ORD-2056`` in every session, for the SLVT cells that the flow's cell list now names and run 6's database, built
  with LVT and RVT only, has no LEF masters for.

The SDC views are written by ``write_sdc`` from the ``func`` and ``shift`` SDC, so they no longer depend on the
sign-off procedures. With all three corners loaded, the final database times the same with each view as with its source
SDC, to the last digit of the worst and total slack and of every port group's worst setup and hold slack.

Run 9
-----

``make views`` ran on run 9's final database inside its ``make signoff``, and ``make view-readback`` after
it. Both read-back sessions passed with the same 673 signal pins in both views. The model's clock insertion on the
rising edge is 273.2 to 421.6 ps at SS and 176.1 to 300.2 ps at FF, wider than run 6's, as the clock report of the
run shows for the registers (331 to 479 ps at SS).

Run 13
------

``make views`` ran on run 13's final database inside its ``make signoff``, and ``make view-readback`` after it. Both
read-back sessions passed with the same 673 signal pins in both views (150 inputs, 523 outputs). The model's clock
insertion on the rising edge is 326.0 to 524.5 ps at SS and 204.9 to 388.1 ps at FF, later than run 9's, since the
tree stage now balances at both corners with BUFx24 on its wide nets, and the own clock report of the run gives 427
to 580 ps at SS for the registers.

Run 15
------

``make views`` ran on run 15's final database inside its ``make signoff``, and ``make view-readback`` after it. The
LEF and the three Liberty models are identical to run 14's, byte for byte, and both read-back sessions passed with the
same 673 signal pins in both views (150 inputs, 523 outputs) and the same clock insertion on the rising edge, 326.0 to
524.5 ps at SS and 204.9 to 388.1 ps at FF. ``make liberty-summary`` gives the port timing of these models that
"Neighbor table integration notes" lists under Port timing.

The comparison of the model with the flat analysis, made on run 6 for two ports and split on run 9 for one, was
repeated on run 15 for every port with ``make liberty-summary MODEL_COMPARE=1``. ``scripts/flat_boundary.tcl`` times
the final database with the SPEF, one corner a session, under the model's own constraints (ideal edge at ``clk``, no
drivers, 5 fF loads, the derates of the ``func`` SDC, every port delay 0), and ``scripts/liberty_summary.py`` takes
each port's arc from the model of the same corner. Flat less model, worst port of each kind, in ps::

    slow  setup                 35.7  lookup_valid[1]      lookup_valid, lookup_index
    slow  hold                  30.2  lookup_index[70]     lookup_valid, lookup_index
    slow  clock_to_output       17.6  lookup_ready[2]      lookup_ready
    slow  clock_to_output_min   67.7  lookup_ready[7]      lookup_ready
    fast  setup                 21.2  lookup_valid[1]      lookup_valid, lookup_index
    fast  hold                  18.5  lookup_index[47]     lookup_valid, lookup_index
    fast  clock_to_output       12.5  lookup_ready[2]      lookup_ready
    fast  clock_to_output_min   39.0  cfg_out_last         cfg_in_ready, cfg_out_valid, cfg_out_data, cfg_out_last

For ``clock_to_output_min`` the figure is the model's delay less the earliest flat change at the output, which is
what a chip's hold check on that output would lose. Every gap is positive, so the model is optimistic on every kind
of arc, most on the earliest output change, since it holds one delay per arc near the latest path. The figures for
``lookup_ready[2]`` (17.6 ps at SS) and ``lookup_index`` hold (30.2 ps) are of the same size as run 6's 26 and 20 ps.
The script fails on a port that has no arc in the model, and ``liberty_summary.py`` was seen to stop on a copy of the
SS model with ``rst_n`` renamed. The margins that follow are in "Neighbor table integration notes", section "Known
limits".
