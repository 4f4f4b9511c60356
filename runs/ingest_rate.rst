Ingest rate of one-leaf tiles
=============================

The first testbench runs on the whole RTL failed the workload run: the
ingest set of one-leaf tiles came out at one tile every 8.91 cycles on the
working RTL before the evaluator was committed, and 8.27 cycles at commit
4fea98e, against the goal of 8. The input never waited for ``s_axis_tile_tready``, so
the limit lay behind staging.

A trace of the bank handshakes at 4fea98e showed the same 25-cycle cycle for
every bank that held a plane tile::

   1391 RELEASE bank 1
   1398 VALID bank 1
   1400 ACCEPT bank 1 tag 3
   1410 RESULT bank 1 form 1 mode 0
   1416 RELEASE bank 1

Three banks at 8 cycles a tile allow 24. The packer held the bank from the
result handshake until its single step had read the four leaf records and
the gradients, six cycles, although a one-leaf tile needs nothing from the
bank but its anchor.

The packer now keeps the anchor from the handshake and releases a one-leaf
tile's bank at once (commit cb73b28). Its node and leaf records stay safe,
because the next tile with the same tag is loaded only after the following
tile's bank has been released, which the packer does in order.

=====================  ==========  ==========  ======
Figure                 4fea98e     cb73b28     Goal
=====================  ==========  ==========  ======
ingest_tile_cycles     8.27        7.94        8
worst_tile_cycles      11.97       11.97       12
scene_tile_cycles      10.97       10.97       none
=====================  ==========  ==========  ======

The split tiles still take 12.00 cycles in the later split set, exactly the
goal, so that path has no margin.
