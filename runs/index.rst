.. ===========================================================================
.. index.rst : run table
.. ===========================================================================

====
Runs
====

Every run that decided something is listed in the table below, with its
record. Slack is at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) unless the
record says otherwise. A dash means that the stage did not produce the
figure.

=====  ================================  ==========  ===========  ==========  ==========  =========  =====  ==========
Run    Record                            Stage       Setup WNS    Setup TNS   Hold WNS    Overflow   DRC    Cell area
=====  ================================  ==========  ===========  ==========  ==========  =========  =====  ==========
001    001_channel_count.rst             synthesis   +0.21 ns     0           -           -          -      363,109
002    002_first_placement.rst           placement   +0.90 ns     0           -           0.099      -      490,999
003    003_function_checks.rst           RTL         -            -           -           -          -      -
004    004_first_signoff.rst             sign-off    +1.207 ns    0           +0.129 ns   9 tracks   0      440,982
005    005_reset_fix_signoff.rst         sign-off    +1.029 ns    0           +0.134 ns   11 tracks  0      439,410
006    006_flight_eco.rst                ECO         +1.022 ns    0           +0.117 ns   -          0      439,906
007    007_sram_slew.rst                 sign-off    +1.297 ns    0           +0.138 ns   11 tracks  0      449,833
008    008_flight_eco_minimal.rst        ECO         +1.297 ns    0           +0.083 ns   -          -      449,938
009    009_closure.rst                   sign-off    +1.297 ns    0           +0.138 ns   11 tracks  0      449,833
010    010_release.rst                   release     +1.297 ns    0           +0.138 ns   -          0      449,833
011    011_timer_correlation.rst         routing     +1.432 ns    0           +0.137 ns   9 tracks   -      462,121
012    012_grade_90.rst                  timing      -0.925 ns    -110.5 ns   +0.138 ns   -          -      449,833
013    013_port_registers.rst            timing      +1.432 ns    0           +0.137 ns   -          -      462,121
014    014_clock_slew.rst                timing      +1.432 ns    0           +0.137 ns   -          -      462,121
015    015_closure.rst                   sign-off    +1.432 ns    0           +0.137 ns   9 tracks   0      462,121
016    016_release.rst                   release     +1.432 ns    0           +0.137 ns   -          0      462,121
017    017_spares_port_buffers.rst       sign-off    +2.080 ns    0           +0.132 ns   11 tracks  0      486,373
018    018_metal_eco_rehearsal.rst       ECO         -            -           -           -          0      486,373
019    019_release.rst                   release     +2.080 ns    0           +0.132 ns   11 tracks  0      486,373
020    020_eco_metal_stage.rst           ECO         -            -           -           -          -      486,373
021    021_clock_spread.rst              clock tree  -            -           -           -          -      486,373
022    022_rtl_points.rst                proof       -            -           -           -          -      -
023    023_saturated_metal.rst           ECO         +1.404 ns    0           +0.132 ns   -          0      486,373
024    024_release.rst                   release     +1.407 ns    0           +0.132 ns   -          0      486,373
025    025_release.rst                   release     +1.407 ns    0           +0.132 ns   -          0      486,373
026    026_review_findings.rst           documents   -            -           -           -          -      -
027    027_derivative_dfb32.rst          sign-off    +3.043 ns    0           +0.130 ns   13 tracks  0      398,883
028    028_release.rst                   release     +3.384 ns    0           +0.132 ns   -          0      486,373
029    029_release_repeat.rst            release     +3.384 ns    0           +0.132 ns   -          0      486,373
030    030_release.rst                   release     +3.318 ns    0           +0.143 ns   20 tracks  0      489,672
=====  ================================  ==========  ===========  ==========  ==========  =========  =====  ==========

From run 011 on, setup is that of the 90 MHz grade at 11.111 ns. Run 012
gives the layout of release 1.0 under the grade's constraints, and runs 013
and 014 the final layout, whose figures run 015 reproduces from an empty
build folder. Run 017 gives the layout with spare cells from partial runs,
run 018 the metal-only rehearsal on it, which sign-off did not time, and run
019 the release 1.2 build. Runs 020 to 022 change or read the stage, the clock
tree and the equivalence points without a sign-off run. Runs 023 to 025
give revision A1, the base with the metal-only change, whose layout has no
global route of its own. Run 026 reads the reports of run 025 again,
corrects documents and adds their rendering check. Run 027 is the
derivative ``dfb32``, whose figures are its own level's, and run 028 the
release 1.4 build, whose row gives ``dfb`` (``dfb32`` as in run 027), and
run 029 repeats it at the final commit of release 1.4 with the same
files. Run 030 is the release 1.5 build, whose row gives revision B0 of
``dfb``, a new layout of the RTL with the crossing's reset rules. Cell area is the standard-cell area in
um2, without macros. Run 002
counts taps and runs 001, 004, 005 and 007 to 010 do not. Runs 009 and
010 give the engineering revision, and their flight figures are in their
records. Overflow at global route
counts tracks over the adjusted capacity. Runs 004, 005 and 007 ended with 9,
11 and 11 tracks on 9 gcell edges, each with free physical tracks, and detailed
routing closed with no violation.
