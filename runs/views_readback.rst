Read-back of the hand-off views
===============================

The hand-off views are read back the way the chip reads them. ``make view-readback`` runs
``scripts/view_readback.tcl`` twice at SS and twice at FF. The first session reads the kit's technology and cell LEFs,
the block's LEF abstract and the block's Liberty models of that corner, generates a Verilog top whose only instance is
``nbr_table``, and applies the port budgets of the ``func`` SDC to the top's ports. It fails on a pin that is missing
from either view, a direction that differs, a budgeted port without an arc or a path, and a missing clock insertion.
Since release 1.1 it reads the corner's two models as min and max library and fails on supply pins that are not power
and ground pins in both views, and the second session times the final database flat with the same budgets and fails
where the models give a port group more slack than flat, or more than 5 ps less (section "Release 1.1 models").

The sections up to run 15 describe the read-back of release 1.0, with one model per corner. The views read first
come from run 6's final database. ``make views`` wrote them again from that database, and the LEF,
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

Release 1.1 models
------------------

Release 1.0's models came from ``write_timing_model``, and run 15's comparison found them optimistic on every kind of
arc. Two causes were found, one in how the tool times the block and one in what a Liberty arc can hold.

``write_timing_model`` leaves out the SDC's timing derates. A test design of two flip-flops of the kit's SS library,
written once with ``set_timing_derate -late -cell_delay 1.5`` and ``-early 0.5`` and once without, gave the same
model, byte for byte. On run 16's final database, release 1.0's writer (``write_timing_model`` from the ``func`` SDC
without drivers) was compared with the flat analysis of ``scripts/flat_boundary.tcl``, once without its derates and
once with them. Flat less model over all ports, in ps, positive where the model is optimistic:

=================================  ==============  ============  ==============  ============
Arc                                SS, no derates  SS, derated   FF, no derates  FF, derated
=================================  ==============  ============  ==============  ============
input setup (all but ``rst_n``)    0.00            21.3 to 35.7  0.00            13.4 to 21.2
input hold                         0.00            24.7 to 30.2  0.00            15.3 to 18.5
clock insertion, earliest, latest  0.00, 0.00      16.3, 26.2    0.00, 0.00      10.3, 19.4
latest clock to output             -14.7 to -10.9  11.0 to 17.6  -6.6 to -5.1    9.3 to 12.5
earliest output change             24.5 to 39.3    50.2 to 67.7  14.3 to 21.6    29.5 to 39.0
``rst_n`` setup                    391.8           393.8         264.0           265.1
=================================  ==============  ============  ==============  ============

The checks and the insertion equal the flat analysis without derates to the last digit, so the model holds the block's
delays without its 5% OCV, and a chip's cell derate never reaches check arcs. The clock-to-output delays lie 5 to
15 ps after the flat figures without derates, which was not traced further. The earliest output change is missed by
more, because the one arc per output follows the latest path. ``rst_n`` was never compared in run 15, and its arc
was wrong by about the clock insertion, since ``write_timing_model`` subtracts the capture clock's latency that the
``rst_n`` bound ignores.

A Liberty arc holds one delay table, and OpenSTA uses it for the early and the late path alike. A cell with two
``rising_edge`` arcs from ``clk`` to one output, of 300 and 200 ps, gave 300 ps on both paths, since the second arc,
having the same pins, type and condition, takes the first one's tables. A ``when`` condition keeps the second arc
apart, but it turns the unconditional arc into a default arc that a constant can switch off, and it states a
condition that the block does not have. OpenSTA takes early delays from a corner's min library and late ones from its
max library (``read_liberty -min`` and ``-max``, or ``define_scene -liberty_min`` and ``-liberty_max``), and that is
how the earliest output change now gets its own table.

The project now writes the models itself. ``flow/model_tables.tcl`` times the final database flat in the views
session of each corner, with the ``func`` SDC's clock, derates and ``rst_n`` exceptions, no uncertainty, and every
port delay 0 from the edge at ``clk``. It reads each port's worst slack for each transition over a grid of clock
transition, data transition and output load, and the earliest and latest arrival at the register clock pins.
``scripts/timing_model.py`` writes the max and the min library of the corner from those tables. The supply pins are
``pg_pin`` groups, and every signal pin names them::

    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 10.6382;
      related_power_pin : VDD;
      related_ground_pin : VSS;

The first version gave every input its pins alone as capacitance in the min library. On the tree stage's database
with placement parasitics, the chip-level trial below then gave 26 to 28 ps less slack than flat to the checks that
use the early clock (hold at the outputs, setup at the inputs), because the ``clk`` pin reaches the root buffer of
the tree, about 70 um away, through some 12 fF of wire that the budgets' ``BUFx4_ASAP7_75t_R`` drives slowly. With
the whole net in both libraries the same checks were 3.9 ps optimistic, because the wire's resistance shields part of
it from the driver. The min library now gives each input the lumped load at which the budgets' driver reaches the
input's loads (the register clock pins, for ``clk``) as early as through the extracted net, found from a timing of
those loads with and without the driver.

Run 16
------

``make view-readback`` and ``make liberty-summary MODEL_COMPARE=1`` ran on run 16's views and final database after
its ``make signoff`` (4 threads). They gave the same figures, to the last digit, as on this session's working build of
the same files, whose databases equal run 16's ("Run records", section "Run 16, release 1.1"), and on which the
failing inputs and the other clock driver below were tried. The comparison found no optimistic arc at any corner::

    slow    1343 port figures, 0 optimistic, largest pessimism 0.01 ps (clk insertion_min)
    typical 1343 port figures, 0 optimistic, largest pessimism 0.01 ps (resp_mac[265] clock_to_output_min)
    fast    1343 port figures, 0 optimistic, largest pessimism 0.01 ps (cfg_in_data[15] setup)
    liberty_summary: PASS, no model optimistic and every group's worst port within 5 ps

Each port's figure is its worse transition at ideal edges and 5 fF, where the tables equal the flat analysis rounded
away from the optimistic side. The models' figures at the same point are the Port timing table of "Neighbor table
integration notes".

The read-back found the 673 signal pins in both views (150 inputs, 523 outputs) and ``VDD`` and ``VSS`` as power and
ground pins in both. Under the empty top the models were read as min and max library, with the ``func`` budgets,
drivers, loads, uncertainty and derates, and the block's instance at a derate of 1.0. The flat session timed the
final database with the same budgets counted from the ``clk`` pin. Worst slack of each port group, the models less
the flat analysis, in ps:

==============================================================  =========  =========  =========  =========
Ports                                                           Setup, SS  Hold, SS   Setup, FF  Hold, FF
==============================================================  =========  =========  =========  =========
``lookup_valid``, ``lookup_index``                              -1.45      -3.13      -0.49      -3.43
``lookup_ready``                                                -3.21      -1.36      -3.50      -0.43
``resp_*``                                                      -3.89      -0.83      -3.13      -0.32
``cfg_in_*`` and ``cfg_out_ready``                              -0.86      -3.18      -0.48      -3.49
``cfg_in_ready`` and ``cfg_out_*``                              -3.20      -0.82      -3.51      -0.35
``rst_n``                                                       -0.05      none       -0.03      none
``scan_in``                                                     -0.89      -3.19      -0.38      -3.48
``scan_out``                                                    -3.88      -0.77      -3.51      -0.32
==============================================================  =========  =========  =========  =========

Every group has less slack by the models than flat, and never more than 3.89 ps less. The checks that use the late
clock (setup at the outputs, hold at the inputs) lose most, since the max library gives ``clk`` its whole net of
10.64 fF against 8.32 fF effective for the driver at SS (11.18 and 7.33 fF at FF).

Failing inputs
~~~~~~~~~~~~~~

``scripts/liberty_summary.py`` was run on a copy of the views whose SS max library had the setup arc of
``lookup_valid[1]`` lowered by 1 ps in every entry, with the flat tables above, and stopped with status 1::

      FAIL slow: lookup_valid[1] setup in the late model is -46.37 against -45.37 flat, optimistic by 1.00
    liberty_summary: FAIL, 1 problems against the flat analysis

``make view-readback`` was run with ``READBACK_VIEWS`` on a copy whose SS max library had the setup arc of
``lookup_valid[6]``, the group's worst port under the top, lowered by 5 ps, and stopped at SS::

      setup   486.23 flat   489.78 models   3.55  lookup_valid[*] lookup_index[*]  FAIL, the models are optimistic
    readback: FAIL, 1 problems of the slow models against the flat analysis

Another clock driver
~~~~~~~~~~~~~~~~~~~~

The min library's ``clk`` capacitance fits the budgets' driver. The trial was repeated with a
``BUFx16f_ASAP7_75t_R`` on ``clk`` in both sessions, from a copy of the ``func`` SDC. The stronger driver sees less of
the pin's wire, so the checks that use the early clock came out optimistic, by up to 1.49 ps at SS (hold of the
``scan_out`` group) and 0.52 ps at FF, while the others stayed pessimistic by 0.05 to 3.14 ps. A chip that drives
``clk`` harder than the budgets assume should keep 1.5 ps of margin on those checks. No lumped capacitance removes
this for every driver within the 5 ps bound. Matched to the ``BUFx16f_ASAP7_75t_R`` the min library's ``clk`` would
hold 5.79 fF instead of 8.32, and with that library the trial with the budgets' driver gave 6.8 to 7.9 ps less slack
than flat on the checks that use the early clock at SS, which ``make view-readback`` rejects.

Run 17
------

``make view-readback`` and ``make liberty-summary MODEL_COMPARE=1`` ran on run 17's views and final database (the
release 1.2 candidate, "Run records", section "Run 17, release 1.2 candidate"), 8 threads. Both passed::

    slow    1343 port figures, 0 optimistic, largest pessimism 0.01 ps (clk insertion_min)
    typical 1343 port figures, 0 optimistic, largest pessimism 0.01 ps (cfg_in_data[29] setup)
    fast    1343 port figures, 0 optimistic, largest pessimism 0.01 ps (cfg_in_data[16] setup)
    liberty_summary: PASS, no model optimistic and every group's worst port within 5 ps

Under the empty top every port group has 0.00 to 0.29 ps less slack by the models than flat at SS, and 0.03 to 0.18 ps
less at FF, against up to 3.89 ps in run 16. Run 17 puts a BUFx24 beside the ``clk`` pin, so the pin drives a few um
of wire and one buffer input, and the max and min libraries' capacitances of ``clk`` nearly agree.

The trial with a ``BUFx16f_ASAP7_75t_R`` on ``clk`` in both sessions, from a copy of the ``func`` SDC, was run again on
run 17's views. The checks that use the early clock are now at most 0.08 ps optimistic at SS (hold of the
``lookup_valid`` and ``lookup_index`` group) and 0.02 ps at FF, against 1.49 and 0.52 ps in run 16, and the read-back
still fails on them, since it allows no optimistic figure::

      hold   -384.90 flat  -384.81 models   0.08  lookup_valid[*] lookup_index[*]  FAIL, the models are optimistic
      hold    325.65 flat   325.67 models   0.02  lookup_ready[*]  FAIL, the models are optimistic

Run 18
------

``make view-readback`` and ``make liberty-summary MODEL_COMPARE=1`` ran on run 18's views and final database, the
release 1.2 build ("Run records", section "Run 18, release 1.2"), 4 threads. Both passed::

    slow    1343 port figures, 0 optimistic, largest pessimism 0.01 ps (lookup_index[93] setup)
    typical 1343 port figures, 0 optimistic, largest pessimism 0.01 ps (clk insertion_min)
    fast    1343 port figures, 0 optimistic, largest pessimism 0.01 ps (clk insertion_min)
    liberty_summary: PASS, no model optimistic and every group's worst port within 5 ps

Under the empty top every port group has 0.04 to 0.28 ps less slack by the models than flat at SS, and 0.02 to 0.18 ps
less at FF. With a ``BUFx16f_ASAP7_75t_R`` on ``clk`` in both sessions, the read-back passed at SS, with no group
optimistic, and failed at FF on four groups that were 0.01 to 0.02 ps optimistic::

      hold    324.61 flat   324.63 models   0.02  lookup_ready[*]  FAIL, the models are optimistic
      hold    286.33 flat   286.34 models   0.02  resp_valid[*] resp_hit[*] resp_uncorrectable[*] resp_mac[*]
                                                  resp_egress[*]  FAIL, the models are optimistic
      hold    310.87 flat   310.88 models   0.02  cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_last  FAIL, the
                                                  models are optimistic
      hold    313.84 flat   313.85 models   0.01  scan_out[*]  FAIL, the models are optimistic

Run 20
------

``make view-readback`` and ``make liberty-summary MODEL_COMPARE=1`` ran on run 20's views and final database, the
release 1.3 build ("Run records", section "Run 20, release 1.3"), 4 threads. Both passed::

    slow    1343 port figures, 0 optimistic, largest pessimism 0.01 ps (cfg_in_last setup)
    typical 1343 port figures, 0 optimistic, largest pessimism 0.01 ps (cfg_in_data[13] setup)
    fast    1343 port figures, 0 optimistic, largest pessimism 0.01 ps (clk insertion_max)
    liberty_summary: PASS, no model optimistic and every group's worst port within 5 ps

Under the empty top every port group has 0.03 to 0.29 ps less slack by the models than flat at SS, and 0.02 to 0.18 ps
less at FF. The case with a ``BUFx16f_ASAP7_75t_R`` on ``clk`` was not read back on these views.

Run 21
------

``make view-readback`` and ``make liberty-summary MODEL_COMPARE=1`` ran on run 21's views and final database, the
release 1.4 build, whose views were written again from the changed database ("Run records", section "Run 21, release
1.4"), 4 threads. Both passed::

    slow    1343 port figures, 0 optimistic, largest pessimism 0.01 ps (clk insertion_min)
    typical 1343 port figures, 0 optimistic, largest pessimism 0.01 ps (clk insertion_min)
    fast    1343 port figures, 0 optimistic, largest pessimism 0.01 ps (clk insertion_min)
    liberty_summary: PASS, no model optimistic and every group's worst port within 5 ps

Under the empty top every port group has 0.03 to 0.29 ps less slack by the models than flat at SS, and 0.02 to 0.18 ps
less at FF, as in run 20, since the change touches no path to a port. The case with a ``BUFx16f_ASAP7_75t_R`` on
``clk`` was not read back on these views.

Run 22
------

``make view-readback`` and ``make liberty-summary MODEL_COMPARE=1`` ran on run 22's views and final database, the
release 1.4 build that gave SIGNOFF PASS ("Run records", section "Run 22, release 1.4"), 4 threads. Both passed::

    slow    1343 port figures, 0 optimistic, largest pessimism 0.01 ps (clk insertion_max)
    typical 1343 port figures, 0 optimistic, largest pessimism 0.01 ps (clk insertion_min)
    fast    1343 port figures, 0 optimistic, largest pessimism 0.01 ps (clk insertion_min)
    liberty_summary: PASS, no model optimistic and every group's worst port within 5 ps

Under the empty top every port group has 0.03 to 0.29 ps less slack by the models than flat at SS, and 0.02 to 0.18 ps
less at FF, as in runs 20 and 21. The case with a ``BUFx16f_ASAP7_75t_R`` on ``clk`` was not read back on these
views.
