Layout runs
===========

Each run that decided something about the layout has a record here. Slack is in ps from the flow's own
timing: setup at SS, hold at SS and FF, on placement estimates up to the clock tree and on extracted
wires once routed. Overflow is that of the final global route (for a metal-only change, the markers that
its incremental route added), DRC the detailed router's markers, and area the standard cells and macros
over the core. A commit marked with + was run with edits in the
working tree on top of it, which its record names.

The slack and hold of runs 008, 009, 011b, 011 and 012 to 020 are sign-off's own figures, from its
extraction at each corner; 011a and 011c give the flow's. Run 010 read the hand-off views of run 009 in as the chip team would
and built no layout. Run 011 is the heap with a spare entry per node, in four tries (a to d, the last
listed as 011).

Release 1.0 is commit 6352f24. Its layout is run 011's, rebuilt from a clean checkout by the release run,
012, which signed it off again with and without ``--release``. Run 013 recovered area and power in
fifteen tries, a to o; the table lists the last, o, and the record lists every try. Release 1.1 is commit
4a3ef50, whose layout is run 013's, rebuilt from a clean checkout by the release run 014. Run 015 let the
request generator's checks take consecutive free cycles and moved the input port buffers beside their
pins, in four tries, a to d; the table lists the last, d, whose sign-off figures are recorded in
``signoff.csv``. Release 1.2 is commit f15994a, whose layout is run 015's, rebuilt from a clean checkout
by the release run 016. Run 017 placed spare cells for metal-only changes, re-closed the layout with them
and tried the metal-only change stage on a change that keeps the function. Release 1.3 is commit cb7e67a,
whose layout is run 017's, rebuilt from a clean checkout by the release run 018. Run 019 laid out drop
disable as a metal-only change of release 1.3's layout, in seven tries, a to g; the table lists the last, g,
whose sign-off figures are recorded in ``signoff.csv`` under ``parapet_rxa_eco``. Release 1.4 is commit
eb5b4d2, the change of run 019 on release 1.3's layout, rebuilt from a clean checkout by the release run
020. From run 021 on, ``core_clk`` runs at 1.052 ns, the 950 MHz
speed grade of release 2.0, and the earlier runs at 1.176 ns. Run 021 tried the new period in three
layouts, a to c, of which the table lists a and b; c is run 022, signed off with ``--record``. Run 023
cut the rows between the stacked bitmap banks, where the worst IR drop was, and run 024 gave every data
input its buffer beside the pin again. Run 024 is release 2.0's layout, and ``signoff.csv`` holds its
figures under ``parapet_rxa``. Release 2.0 is commit 4ccd9db, whose layout is run 024's, rebuilt from a
clean checkout by the release run 025. Run 026 is the layout of the derivative ``parapet_rxa_ctx64``, whose
message context sits in two 256 x 64 macros, signed off with ``--record``; ``signoff.csv`` holds its figures
under ``parapet_rxa_ctx64``. Release 2.1 is commit 7ab1fde, which holds both designs, the base's layout
run 024's and the derivative's run 026's, rebuilt from a clean checkout by the release run 027. Run 028 tried the derivative's banks at release
2.0's place for the static drop and was not adopted. Run 029 made the derivative a drop-in for release
2.0's slot, with release 2.0's supply allowance, clock pin and chain map, in twelve tries; the table lists
the last, whose figures ``signoff.csv`` now holds under ``parapet_rxa_ctx64``, and the record lists every
try. Release 2.2 is commit f3c84f2, which holds the base's layout of run 024 and the derivative's of run
029, rebuilt from a clean checkout by the release run 030. Run 031 cleared the four transfer outputs from
the fall of the core reset and laid both designs out anew, in two tries; the table lists the second, whose
figures ``signoff.csv`` now holds under both names. Release 2.3 is commit 345aa55, whose layouts are
run 031's, rebuilt from a clean checkout by the release run 032. Run 033 put the six flops with an
asynchronous set or clear on the scan chains and laid both designs out anew, in two tries; the table lists
the second, whose figures ``signoff.csv`` now holds under both names. Release 2.4 is commit c44d8a7, whose layouts are run 033's,
rebuilt from a clean checkout by the release run 034.

=====  ========  ================  ======  =====  ==================  ========  =====  ================  ===========================
run    commit    stage reached     WNS     TNS    hold SS / FF        overflow  DRC    area, util        record
=====  ========  ================  ======  =====  ==================  ========  =====  ================  ===========================
001    fc7c44c+  clock tree        +16.8   0      +27.1 / +10.0       not run   n/a    10,590 um2, 50%   `001 <001-macro-clock-leaf.rst>`_
002    fc7c44c+  clock tree        +32.2   0      +27.1 / +10.0       not run   n/a    10,590 um2, 50%   `002 <002-macro-pins-off-track.rst>`_
003    6091ada+  detailed route    +32.9   0      +23.5 / +9.8        0         6      10,697 um2, 50%   `003 <003-bank-spacing.rst>`_
004    c1d570f+  GDS               +71.3   0      +24.0 / +9.3        0         0      10,685 um2, 50%   `004 <004-shift-hold.rst>`_
005    b41738c   GDS               +32.0   0      +30.4 / +8.5        0         0      10,696 um2, 50%   `005 <005-two-modes.rst>`_
006    a7a7ba7+  GDS               +32.8   0      +20.5 / +9.1        0         0      10,756 um2, 51%   `006 <006-m6-adjustment.rst>`_
007    ceb1cf2+  GDS               +31.1   0      +23.8 / +9.4        0         0      10,768 um2, 51%   `007 <007-power-grid.rst>`_
008    6a1b38e   GDS, sign-off     +33.8   0      +27.7 / +8.3        3 edges   0      10,990 um2, 51%   `008 <008-rtl-freeze.rst>`_
009    d21b8cf   GDS, sign-off     +94.6   0      +34.6 / +10.9       0         0      10,998 um2, 51%   `009 <009-channel-density.rst>`_
010    d21b8cf   hand-off trial    n/a     n/a    n/a                 n/a       n/a    n/a               `010 <010-handoff-readin.rst>`_
011a   26dd314+  GDS               +29.2   0      +24.3 / +8.9        4 edges   0      14,951 um2, 68%   `011 <011-spare-heap.rst>`_
011b   becb016   GDS, sign-off     +43.6   0      +26.5 / +9.4        1 edge    0      14,953 um2, 68%   `011 <011-spare-heap.rst>`_
011c   71ca89f   GDS, sign-off     +12.0   0      +29.7 / +9.3        3 edges   0      15,024 um2, 68%   `011 <011-spare-heap.rst>`_
011    2884ef7   GDS, sign-off     +37.4   0      +27.7 / +8.8        2 edges   0      15,041 um2, 69%   `011 <011-spare-heap.rst>`_
012    6352f24   release           +37.4   0      +27.7 / +8.8        2 edges   0      15,041 um2, 69%   `012 <012-release.rst>`_
013    f07a16f   GDS, sign-off     +40.5   0      +12.9 / +6.4        2 edges   0      13,816 um2, 63%   `013 <013-area-power.rst>`_
014    4a3ef50   release           +40.5   0      +12.9 / +6.4        2 edges   0      13,816 um2, 63%   `014 <014-release.rst>`_
015    1866783   GDS, sign-off     +35.2   0      +20.6 / +7.4        20 edges  0      13,903 um2, 63%   `015 <015-check-rate.rst>`_
016    f15994a   release           +35.2   0      +20.6 / +7.4        20 edges  0      13,903 um2, 63%   `016 <016-release.rst>`_
017    aa9f214   GDS, sign-off     +49.8   0      +7.0 / +2.4         29 edges  0      14,109 um2, 64%   `017 <017-spare-cells.rst>`_
018    cb7e67a   release           +49.8   0      +7.0 / +2.4         29 edges  0      14,109 um2, 64%   `018 <018-release.rst>`_
019    9f5bd6f   ECO, sign-off     +48.1   0      +7.0 / +2.4         0 new     0      14,109 um2, 64%   `019 <019-drop-disable.rst>`_
020    eb5b4d2   release           +48.1   0      +7.0 / +2.4         0 new     0      14,109 um2, 64%   `020 <020-release.rst>`_
021a   767dd8d+  GDS, slack        +30.6   0      +17.6 / +5.9        1 edge    0      n/a               `021 <021-speed-grade-trial.rst>`_
021b   dcb00a4   GDS, sign-off     +30.6   0      +17.6 / +8.5        1 edge    0      14,227 um2, 65%   `021 <021-speed-grade-trial.rst>`_
022    21f0d91   GDS, sign-off     +27.5   0      +17.1 / +8.3        0         0      14,181 um2, 65%   `022 <022-speed-grade-signoff.rst>`_
023    96b3ae3   GDS, sign-off     +30.8   0      n/a / +8.5          0         0      14,260 um2, 65%   `023 <023-bank-gap-rows.rst>`_
024    5714939   GDS, sign-off     +34.8   0      +19.9 / +8.5        4 edges   0      14,232 um2, 65%   `024 <024-speed-grade-release-layout.rst>`_
025    4ccd9db   release           +34.8   0      +19.9 / +8.5        4 edges   0      14,232 um2, 65%   `025 <025-release.rst>`_
026    3ae135a+  GDS, sign-off     +22.3   0      +23.4 / +8.5        0         0      14,238 um2, 65%   `026 <026-ctx64-derivative.rst>`_
027    7ab1fde   release           +34.8   0      +19.9 / +8.5        4 edges   0      14,232 um2, 65%   `027 <027-release.rst>`_
027    7ab1fde   release, ctx64    +22.3   0      +23.4 / +8.5        0         0      14,238 um2, 65%   `027 <027-release.rst>`_
028    94cf1ff+  GDS, IR only      n/a     n/a    n/a                 0         0      n/a               `028 <028-ctx64-bank-place.rst>`_
029    d143ff3   GDS, sign-off     +33.4   0      +28.6 / +12.8       0         0      14,251 um2, 65%   `029 <029-ctx64-drop-in.rst>`_
030    f3c84f2   release           +34.8   0      +19.9 / +8.5        4 edges   0      14,232 um2, 65%   `030 <030-release.rst>`_
030    f3c84f2   release, ctx64    +33.4   0      +28.6 / +12.8       0         0      14,251 um2, 65%   `030 <030-release.rst>`_
031    8bfc366   GDS, sign-off     +27.8   0      +22.9 / +8.5        0         0      14,164 um2, 65%   `031 <031-core-reset-clear.rst>`_
031    8bfc366   GDS, sign-off,    +14.9   0      +28.1 / +12.3       17 edges  0      14,307 um2, 66%   `031 <031-core-reset-clear.rst>`_
                 ctx64
032    345aa55   release           +27.8   0      +22.9 / +8.5        0         0      14,164 um2, 65%   `032 <032-release.rst>`_
032    345aa55   release, ctx64    +14.9   0      +28.1 / +12.3       17 edges  0      14,307 um2, 66%   `032 <032-release.rst>`_
033    a188216   GDS, sign-off     +22.9   0      +15.9 / +8.2        7 edges   0      14,177 um2, 65%   `033 <033-full-scan.rst>`_
033    a188216   GDS, sign-off,    +25.3   0      +23.6 / +12.3       2 edges   0      14,230 um2, 65%   `033 <033-full-scan.rst>`_
                 ctx64
034    c44d8a7   release           +22.9   0      +15.9 / +8.2        7 edges   0      14,177 um2, 65%   `034 <034-release.rst>`_
034    c44d8a7   release, ctx64    +25.3   0      +23.6 / +12.3       2 edges   0      14,230 um2, 65%   `034 <034-release.rst>`_
=====  ========  ================  ======  =====  ==================  ========  =====  ================  ===========================
