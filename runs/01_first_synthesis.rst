First synthesis: cells per unit and the lane count
==================================================

The first synthesis of the complete RTL (working tree of commit 974d859, flow
scripts before their first commit, ABC mapping with its own buffering) gave
99,786 cells, 85,485 of them logic, against the planned 31,000. The report
``build/rgs/reports/synth_units.txt`` of that run read::

    unit                cells  buffers    logic
    u_gain              11925      513    11412
    u_lane[0]            6646      291     6355
    u_merge[0]           3079      606     2473
    u_peak              42560     9164    33396
    u_regs               1990      277     1713
    total               99786    14301    85485

The peak engine alone was larger than the planned block. Its first version
kept 16 products, an eight-beat output queue and a second register for every
bank read, 4,277 flops in all. It was reworked (commit 2239f87) to take the
read data straight from the merge's capture flops, to sum weight-pair
selections in place of the products and to hold three queue places. That
brought it to 2,947 flops and, in the same synthesis, 31,788 cells. The
lanes cost about 6,300 cells each, because IHP SG13G2 has no full-adder cell
and each lane holds a 12 x 16 product, sixteen divider steps and a 16 x 16
factor product.

Lane count
----------

The lane count is fixed at four and not chosen by cell count. Three lanes
read a gate in 171 cycles while ingest fills one in 128, which adds 86
cycles to the latency and misses the specification's 1,100 cycles (design
review DR15). Three lanes would also save only one lane, about 6,300 cells,
which leaves the design far from 31,000 either way.

Planned size
------------

With four lanes the design is 83,722 logic cells and 86,221 cells in all
(run P3). The planned size of 31,000 does not hold for this architecture, so
the floorplan is sized from the measured area instead (record 02). The
locked cell setting of 62,000 is a ceiling on the planned size, and the
synthesized netlist's logic cells stay below the 1.5 times allowance of
93,000 that the sign-off's size check applies.
