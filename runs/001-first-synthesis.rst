..
   ===========================================================================
   001-first-synthesis.rst
   First synthesis of the lane and choice of top-k depth
   ===========================================================================

=========================================
Run 001: First Synthesis and Top-k Depth
=========================================

The lane RTL was synthesized at the slow corner with LVT cells, the module
hierarchy kept, at a 1,250 ps clock and ``TOPK_DEPTH`` = 32 (commit
7d19e7e). The netlist held 33,126 cells, 8,336 of them registers, and eight
macros. Synthesis estimated the whole lane at a 768 ps period.

The following table gives the cells of each unit against the plan's
estimate.

=====================  ===============  =======
Unit                   Cells            Plan
=====================  ===============  =======
link receiver          2,225            1,200
stream buffer (x4)     377 to 390       250
decoder (x4)           2,267 to 2,339   1,800
merge nodes            528, 528, 423    450
feature store          1,251            600
length norm            698              700
term scorer (x4)       about 2,063      1,700
score sum              267              300
top-k list             6,974            4,700
result sender          167              300
delay lines            844              none
=====================  ===============  =======

The top-k list is the only unit whose size follows a parameter. It took
3,384 cells at depth 16 and 10,660 at depth 48. Depth 16 brings the lane to
about 29,500 cells, the nearest to the 26,000 of the estimate within the
accepted range of 16 to 48, so ``TOPK_DEPTH`` is set to 16. Throughput does
not depend on the depth.

The other units are above the plan mainly by their pipeline registers. The
decoder keeps a three-word window and a three-entry output queue, and each
scorer has eight stages with two-stage multiplies. These were not reduced,
because each serves the 800 MHz clock.

Not checked here: placement, clock tree and routing, which later runs
record.
