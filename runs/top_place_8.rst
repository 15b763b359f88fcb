top_place_8: buffering after the fences (not kept)
==================================================

In top_place_7 about 2,600 of the 22,849 buffers that timing-driven global placement adds were
more than 100 um from the median of the pins they connect, against 426 of 13,729 without fences.
Three ways to rebuild them were tried, each with the fences of top_place_7:

* no buffering inside global placement (GPL_KEEP_OVERFLOW = 0), so that only the repair after
  placement buffers;
* all of global placement's buffers removed before that repair;
* each of these buffers moved to the median of its pins, four rounds over, before the repair.

.. list-table::
   :header-rows: 1

   * - figure
     - top_place_7 (hook)
     - no placer buffering
     - placer buffers removed
     - buffers moved to medians
   * - WNS (ps)
     - -499.3
     - -1,097.6
     - -461.9
     - -673.7
   * - TNS (ns)
     - -228.1
     - -661.2
     - -280.4
     - -367.8

The repair after placement buffers for slew and length only, with chains of small buffers about
17 um apart (2.2 to 3.3 ps per um), while global placement's buffers are placed for timing. Moving
buffers to their medians collapsed the trees of the wide nets (the configuration copy to every
tile fell to -570 ps). None of the three was kept. Fewer and smaller fences are the remaining
lever at placement.
