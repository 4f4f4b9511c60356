Placed timing at 16 lanes
=========================

The flow ran from synthesis through detailed placement at commit cb73b28
(``make ci-flow detail_place``), with scan flops swapped in, eight chains
stitched, the functional constraints with 5% derates, 10% on the SRAMs and
the port budgets from the mean clock arrival. Clocks are ideal and wires are
estimated from placement, so the figures are estimates.

============================  ==========  ==========
Group                         Setup (SS)  Hold (FF)
============================  ==========  ==========
clk                           +41.0 ps    +10.8 ps
s_axil_aclk                   +395.1 ps   +10.8 ps
============================  ==========  ==========

Utilization was 53.3% (cells, taps and macros over the core) with 39,755
cells and 2,449 taps. The whole run took 47 s.

Worst paths by unit
-------------------

The flow writes the three worst setup paths into each unit
(``build/pnr/6_detail_place_units.rpt``). All of them meet:

- ``u_front``: the division by 7 in the coefficient unit, a chain of
  full adders from ``first_negative_x`` into ``second_product_x``, +52 ps.
- ``u_evaluator``: the 2x2 difference from the pixel select into the
  coefficient registers of a lane group, and the partial sum of the lane
  group origin.
- ``u_back``: the packer's form stage, from ``d1_pixels`` into ``s2_step``.
- ``u_control``: the counter read multiplexer into ``read_data``, with
  hundreds of picoseconds to spare on the 2 ns clock.

Nothing failed. Not yet seen at this stage: clock tree latency and skew,
extracted parasitics, and the fast corner with real wires.
