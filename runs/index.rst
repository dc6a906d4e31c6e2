Runs
====

One row a run of the block flow. Timing is at SS with 5% OCV and 27 ps of
setup uncertainty, from placement estimates before the clock tree (ideal
clocks), unless the stage says otherwise. Area is the synthesized cell and
macro area. Each run that decided something has a record beside this file.

===  ========================  ==============  =======  =========  =======  ========  =====  ===========  ======================
run  commit                    stage reached   WNS ps   TNS ps     hold ps  overflow  DRC    area um2     record
===  ========================  ==============  =======  =========  =======  ========  =====  ===========  ======================
r01  RTL of txpc (fc6eaf6)     detail place    -124.6   -4,992.7   -6.7     n/a       n/a    9,770.5      ``r01_first_placement``
r02  same database as r01      repair trial    0.0      0.0        n/a      n/a       n/a    n/a          ``r01_first_placement``
r03  FIR at 15 taps (96a5466)  detail place    +17.8    0.0        -9.6     n/a       n/a    10,645.9     ``r03_pipelined``
===  ========================  ==============  =======  =========  =======  ========  =====  ===========  ======================
