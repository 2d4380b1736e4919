Tracker way count
=================

The specification plans 8 tracker ways and accepts 6 to 10, to come nearest 50,000 cells as placed.
The first synthesis of the full top (``make synth`` on the first complete RTL) gave 59,925 cells with
15,051 flops and 376 clock gates. The same RTL was then synthesized at each end of the range:

=====  =================  =========
Ways   Synthesized cells  SRAMs
=====  =================  =========
6      58,327             10
8      59,925             12
10     63,885             14
=====  =================  =========

A way costs about 1,390 cells and 180 flops, so the way count cannot bring the block near 50,000 cells.
Most of the size is in the 512-bit data stages, the receive and response buffers, the decoders and the
ownership table, which do not depend on the ways. The specification also asks for 12 SRAMs as placed,
which only 8 ways give. The block is therefore built with 8 ways.

After the timing work on the RTL (commit c17ffc0) synthesis gives 74,527 cells and 15,882 flops, and
placement holds 79,970 cells and 5,321 taps. That is about 60% above the planned 50,000 and below the
specification's ceiling of 100,000. With 6 ways the placed count would fall by about 2,800, which does
not change the conclusion.

About 6,800 inverters sit on flop outputs, because DFFHQNx1 has only QN, and about 2,700 of them feed
only another flop. Storing alternate pipeline stages inverted would remove most of them. It was not
tried, because the equivalence checks' handling of inverted registers is not yet known here.
