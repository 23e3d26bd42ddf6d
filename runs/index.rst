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
=====  ================================  ==========  ===========  ==========  ==========  =========  =====  ==========

Cell area is the standard-cell area in um2, without macros (taps included
from placement on).
