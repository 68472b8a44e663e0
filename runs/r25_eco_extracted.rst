R25: ECO repairs on the extracted parasitics
============================================

The ECO stage now makes its own edits on the extracted parasitics of the
routed database, as the R14 study did by hand, in place of repair_design and
repair_timing on wire-load models. In R19 those repairs left R08's database
at -9.1 ps of setup, where the study's edits reached +16.0 ps.

Since R22's database passes, the failing input was made from it:
scripts/eco_trial.sh copies R22's 6_final.odb, 6_final.spef and 6_final.def
and derives a scratch constraint file from the func constraints with core_clk
at 868.89 ps instead of 888.89 ps. Only the create_clock line differs. The
reset and ring handshake bounds stay at 888.89 ps, and the file is no mode of
the design. Every run used the flow of 163b586 with this stage, at 4 threads,
beside a full flow run.

The stage
---------

* The SPEF is read into both corners. A resized cell keeps the extracted
  values of its nets, and a net whose pins an added buffer changes gets a
  placement estimate. Every other net keeps its extracted values.
* Setup: each endpoint under 5 ps at SS, worst first, takes the one change on
  its worst path that gains it most: an SLVT swap, the next wider master of the
  same function, or both. A change is kept only if the worst setup slack does
  not fall, hold at FF does not drop under 2 ps (or under its starting value
  if that is lower), no slew or
  capacitance miss is added and SLVT stays under 35% of the cells. When no
  cell change gains, a net on the path whose other loads slow it gets a buffer
  in front of them.
* Hold: an endpoint under 2 ps at FF gets an HB4xp67 in front of it, RVT
  first, kept if the endpoint gains and setup stays above its floor.
* Slew and capacitance: the splitting and upsizing of R14.
* Registers, clock cells, slice registers and spare cells are never edited.
  Spare cells are known by the prefix spare\_ or by dont_touch. Their pins
  never go behind a new buffer, and a net that a spare cell drives takes none.
  Every spare cell must keep its master, orientation and place, which the stage
  checks as it does for the slice registers.
* Routing is as in R19, except for the non-default rule: it comes off only
  the nets that are not routed again, and every one of them gets it back after
  the detailed route. A net that is routed again keeps its rule.

The stage reads the SDC and the input and output databases from ECO_SDC,
ECO_INPUT and ECO_OUTPUT, and the flow sets none of them.

Failing input
-------------

.. code-block:: text

   eco: extracted: setup -6.7 ps at SS, TNS -6.7 ps, hold 5.3 ps at FF, TNS 0.0 ps, 0 slew or capacitance misses
   eco: _52090_ MAJx2_ASAP7_75t_L to MAJx3_ASAP7_75t_SL, u_front.u_block_sums.energy_half_q\[25\]/D from -6.7 to 19.9 ps
   eco: round 1: setup 5.2 ps at SS, TNS 0.0 ps, hold 5.3 ps at FF, TNS 0.0 ps, 0 slew or capacitance misses
   eco: 1 cells new, moved or resized, 4 nets to route again
   eco: non-default rule taken off 295 nets for the detailed route
   [INFO DRT-0199]   Number of violations = 6.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.      (iteration 1)
   eco: non-default rule given back to 295 nets
   eco: extracted after the stage: setup 5.0 ps at SS, TNS 0.0 ps, hold 5.3 ps at FF, TNS 0.0 ps, 0 slew or capacitance misses

Only one endpoint failed. One edit served it: _52090_, the last cell before
energy_half_q[25]/D, became a MAJx3 in SLVT. It stayed in its place, since
the legalizer found room where the fillers had been. The four nets on its pins
were routed again (_14457_, _18309_, _18310_ and
u_front.u_block_sums.energy_half[25]). The worst endpoint is now
energy_half_q[24], whose path shares the input net _14457_ of the larger cell
and lost 0.4 ps.

.. list-table::
   :header-rows: 1

   * - extracted
     - before (R22's 6_final)
     - after (6_eco)
   * - setup at SS, scratch constraints (868.89 ps)
     - -6.7 ps, 1 endpoint, TNS -6.7 ps
     - +5.0 ps
   * - setup at SS, func (888.89 ps)
     - +13.3 ps
     - +25.0 ps
   * - hold at FF, both files
     - +5.3 ps
     - +5.3 ps
   * - slew and capacitance misses
     - 0
     - 0
   * - SLVT cells
     - 804
     - 805

The stage took 32 minutes 40 s at a peak of 19,741,576 kB. The detailed route
took 29 minutes, of which pin access took 5.6 and each of the two iterations
about 12. The six markers after iteration 0 were two M2 shorts, three
M6 spacing markers and one recheck, and the route ended at 0 markers with no
antenna violation.

Clock nets and wiring
---------------------

The DEF before and after was compared net by net, as in R19, with the segments
sorted and TAPER left out. All 295 nets with a non-default rule before carry
the same rule after it, and no clock net changed its wiring. Besides the four
nets that the stage routed again, the router changed the wiring of 23 that no
edit had touched. All are signal nets of the failing path's cone, from the
lane registers' pair_q[2] outputs at the west edge (x 3 to 6 um, y 10 to
14 um) to the cells beside _52090_ (x 35 to 41 um), and the box of each moved
by at most 0.22 um. Every other of the 51,904 nets kept its wiring exactly.

19 of the 23 changed again in the spare trial below, although its edit lay
35 um from this one, and after iteration 0 both routes held two M2 shorts and
three M6 spacing markers. So they look like the router's repairs of its own
read-back wiring (R14), but why they fall on this cone was not traced.

Spare cells
-----------

R22 has no spare cell, so the script's spare trial renames the cell that the
failing trial resized to spare__52090_, in the database and in the SPEF name
map, and marks it dont_touch. With the same scratch constraints the stage left
it alone and chose another cell on the same path:

.. code-block:: text

   eco: 1882 slice registers, 1 spare or dont_touch cells
   eco: _47351_ XOR2x2_ASAP7_75t_L to XOR2x1_ASAP7_75t_SL, u_front.u_block_sums.energy_half_q\[25\]/D from -6.7 to 16.4 ps
   eco: 1 cells new, moved or resized, 3 nets to route again
   eco: extracted after the stage: setup 16.5 ps at SS, TNS 0.0 ps, hold 5.3 ps at FF, TNS 0.0 ps, 0 slew or capacitance misses

In the kit the XOR2x1 is the wider of the two XOR2 cells. _47351_ lies ahead of
the point where the paths to energy_half_q[24] and [25] part, so the edit
serves both, and setup came out 11.5 ps better than in the failing trial. The
stage scores a change by the slack of the endpoint that it repairs and stops
once the worst slack is above 5 ps, so it did not find this edit when
_52090_ was free. The route took 34 minutes (8 markers after iteration 0,
then 0), the stage 38 minutes at a peak of 19,400,996 kB.

Under the func constraints this output reads +36.5 ps at SS, and hold stays at
+5.3 ps at FF. All 295 rules were kept and no clock net changed its wiring.

A copy of the stage with the name and dont_touch tests taken out of its cell
choice was then run on the same input. With dont_touch still set, the database
itself refused the edit:

.. code-block:: text

   [ERROR ODB-0368] Attempt to change master of dont_touch instance spare__52090_

The script therefore takes dont_touch off the renamed cell for this copy, so
that only the name marks it. The copy resized it exactly as in the failing
trial, and the stage's spare check stopped it before routing:

.. code-block:: text

   eco: spare__52090_ MAJx2_ASAP7_75t_L to MAJx3_ASAP7_75t_SL, u_front.u_block_sums.energy_half_q\[25\]/D from -6.7 to 19.9 ps
   Error: eco_edits_spares.tcl, 544 spare cell spare__52090_ changed from MAJx2_ASAP7_75t_L R0 39690 7020 to MAJx3_ASAP7_75t_SL R0 39690 7020

Passing input
-------------

The same script on R22's 6_final with the func constraints:

.. code-block:: text

   eco: 1882 slice registers, 0 spare or dont_touch cells
   eco: extracted: setup 13.3 ps at SS, TNS 0.0 ps, hold 5.3 ps at FF, TNS 0.0 ps, 0 slew or capacitance misses
   eco: 0 cells new, moved or resized, 0 nets to route again
   eco: extracted after the stage: setup 13.3 ps at SS, TNS 0.0 ps, hold 5.3 ps at FF, TNS 0.0 ps, 0 slew or capacitance misses

It made no edit and routed nothing. All 51,904 nets kept their wiring and all 295 their
rule. The stage took 2 minutes 31 s at a peak of 3,028,624 kB.

Failures on the way
-------------------

* The first attempt stopped at once. The default input path was written
  without quotes inside expr (invalid bareword).
* The second attempt's stage ran to its end, but the script was edited while
  it ran and bash stopped after the stage (unexpected end of file). The output
  timing was run by hand with the script's own timing file, and the wiring
  comparison with the comparison of the pass run.
* The spare trial's first copy of the stage stopped on ODB-0368 instead of
  the spare check, as above, and the script stopped there too. Its output
  timing and wiring comparison were run by hand with the script's commands,
  and the copy was run again, by hand, on an input with dont_touch taken off,
  which the script now makes.
* The wire comparison was seen to fail on a copy of the input DEF with the rule
  taken off one net (clknet_0_core_clk), as it must.

Not run or not shown
--------------------

Hold repair ran only in a session that stopped before legalization. It ran
the stage up to its repairs on R22's database, with the hold uncertainty
raised from 8 to 14 ps in a scratch copy of the func constraints.

.. code-block:: text

   eco: extracted: setup 13.3 ps at SS, TNS 0.0 ps, hold -0.7 ps at FF, TNS -0.7 ps, 0 slew or capacitance misses
   eco: eco_hold_6436 (HB4xp67_ASAP7_75t_R) before u_front.u_block_sums.finish0_q\[43\]/D, hold from -0.7 to 42.1 ps
   eco: round 1: setup 13.3 ps at SS, TNS 0.0 ps, hold 2.2 ps at FF, TNS 0.0 ps, 0 slew or capacitance misses

That database was neither routed nor extracted, so the +2.2 ps rests on a
placement estimate for the two nets of the new cell. The slew and capacitance
repair and the buffer in front of a path's other loads were not exercised,
since no input had a slew or capacitance miss and a cell change always
gained. After the failing, spare and passing trials the stage was changed
only where they could not tell: the order of the hold cells, a judged change
may now keep misses that were there before it (none were), spare drivers are
skipped, and a buffer before a single pin is placed without naming its net.
The hold session ran the stage as it is committed.

The make target eco was not run. The stage was run with its default paths,
as make calls it, on a copy of R22's 6_final.odb and 6_final.spef in the build
folder. It took 2 minutes 18 s, and its DEF and netlist are byte for byte those
of R22's own ECO stage, and its SPEF differs only in the date. No output of
this record went through GDS, the views or the sign-off command.

No layout picture: the trial databases are R22's layout with one cell resized
and four nets routed again, which runs/r22_routed.png already shows.
