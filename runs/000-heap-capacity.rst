000: cell count and the heap capacity
=====================================

``HEAP_CAPACITY`` may be set from 127 to 255 after the first synthesis, to bring the block nearest its
planned 48,000 instances. Every value from 128 to 255 builds the same eight levels, so the choice lies
between 255 (eight levels) and 127 (seven levels, the last two still in the macros). Both were
synthesized at the slow corner from the RTL of commit 2f0b588 with the project's synthesis script, the
only difference being the parameter.

==============  ==============  =========  ===========  =====================================
capacity        cells           registers  area, um2    slack by the synthesis estimate, ps
==============  ==============  =========  ===========  =====================================
255             41,624          10,412     9,517        +1
127             36,628          8,663      8,604        +5
==============  ==============  =========  ===========  =====================================

::

   Note: [FLOW-040] 41624 cells, 10412 of them registers, area 9517.3; the clock of 1176 ps is met with 1 ps to spare
   Note: [FLOW-040] 36628 cells, 8663 of them registers, area 8604.3; the clock of 1176 ps is met with 5 ps to spare

The first synthesis of the full RTL, on the working tree after commit b8ecc64 with edits of the
header pipeline in progress, gave 41,101 cells and 48,719 placed instances with taps. At 255 the routed
layout of run 008 holds 48,259 standard cells (taps and fill aside) and the nine macros, so 255 is the
value nearest 48,000 by the synthesis count and by the placed standard cells; 127 would leave about 5,000 cells fewer at synthesis. ``HEAP_CAPACITY`` stays at
255, which is also the capacity that the requirements plan.

Not checked: a layout at 127 was not built; only its synthesis count was measured.
