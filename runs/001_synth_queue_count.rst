.. ---------------------------------------------------------------
.. 001_synth_queue_count.rst  First synthesis and the queue slope
.. ---------------------------------------------------------------

First synthesis and queue count
===============================

The first full synthesis ran ``flow/scripts/synth.tcl`` on RTL f7ec16f (with a
working-tree edit of ``ers_release.sv``) at the RTL default of 16 queues, and a
second run overrode ``NUM_QUEUES`` to 24 with ``TOP_PARAMS=NUM_QUEUES=24``.
Both mapped to LVT, RVT and SLVT at SS with the speed script, no adder map and
DFFHQN flops. The figures come from ``synth_cells.txt`` and ``synth_stat.txt``.

The counts are listed below. Logic cells leave out buffers and ties.

=============  ========  ===========  ========  ======  =====  ===========
NUM_QUEUES     cells     logic cells  buffers   flops   SLVT   area (um2)
=============  ========  ===========  ========  ======  =====  ===========
16             45,078    42,365       2,687     9,424   11.3%  5,554
24             53,176    50,010       3,140     10,572  13.2%  6,595
=============  ========  ===========  ========  ======  =====  ===========

Each queue adds 956 logic cells (1,012 cells). The count nearest 50,000 logic
cells is reached at 24 queues, the top of the accepted range, which gives
50,010. Area excludes the 24 macros (24,719 um2).

Lines from the reports::

    Chip area for module '\ers_slice': 30272.814980
      of which used for sequential elements: 2748.038400 (9.08%)
    Chip area for module '\ers_slice': 31313.549960

The ABC warning on three multi-output cells (FAx1) was the only warning. No
placement was run on these netlists.
