.. ------------------------------------------------------------------
.. clock_tree.rst    Clock tree balance at the tree stage
.. ------------------------------------------------------------------

Clock tree balance at the tree stage
====================================

Route-10 met timing but its clock skew at the slow corner was 0.834 ns
against 0.6 (own check on sign-off's SPEF, 2.310 to 3.144 ns). The bank
trees spanned 2.35 to 2.70 ns and the free registers' tree 2.31 to
3.14 ns, whose latest leaves (``mbist_ctrl``, ``pass_sequencer``,
``capture_writer``, bank 2's ``gold_code``) lie west of the matched filter
region. Trials cts-1 to cts-3 below start from the same ``6_chains.odb``
(commit 1a6f8a3, SHA-256 9efe4c03...), which equals the one of the clean
rebuilds route-11 and route-12.

1. Cause
--------

The latest path of route-10 passed eight ``sg13g2_buf_16`` repeaters whose
nets carried 0.15 to 0.21 pF of routed wire, each taking 0.13 to 0.20 ns,
while the earliest passed loads of 0.04 to 0.06 pF at 0.11 ns a stage.
The clock nets ran 155 of their 189 mm on Metal2 and Metal3, whose
resistance is 4.0 and 2.4 times that of Metal4 (Table 1). The tree stage
estimates clock wires with Metal4's figures, so it did not see the spread.

.. table:: Table 1  Routed clock wire of route-10 by layer

   ======  ==========  ================================
   Layer   Length      Resistance against Metal4
   ======  ==========  ================================
   Metal2  55.0 mm     4.0
   Metal3  99.9 mm     2.4
   Metal4  19.9 mm     1.0
   Metal5  14.4 mm     1.1
   ======  ==========  ================================

Table 2 compares the arrivals that the tree stage can read with route-10's
sign-off SPEF, pin by pin, at the slow corner. The placement estimate is
off by a different amount in each tree (0.42 to 0.48 ns in the bank trees,
0.01 to 0.42 ns in the free tree), so balancing on it cannot close the
spread. Arrivals on a global route with the route stage's layers differ from
the SPEF by a near constant offset.

.. table:: Table 2  Tree stage arrivals against route-10's SPEF, slow corner

   ==========================  ================  ===============  ===========
   Parasitics                  Mean offset       Spread (sigma)   Correlation
   ==========================  ================  ===============  ===========
   Placement estimate          -0.24 to -0.48    0.17 free tree   0.951
   Global route, Metal2-5      -0.50 to -0.59    0.03 to 0.08     0.985
   ==========================  ================  ===============  ===========

The offset is the SPEF arrival less the estimate, by tree.

2. Trials
---------

cts-1
   The tree stage of route-10 (the builder's trees, the free tree delayed
   0.28 ns at its root). On a global route with clock nets on Metal2 to
   Metal5 its clk pins span 2.83 to 3.89 ns, and 2.72 to 3.50 ns with clock
   nets kept to Metal4 and Metal5.

cts-2
   Clock nets on Metal4 and Metal5 in the tree stage's global routes and in
   routing, and no root delay on the free tree. Every branch whose latest
   pin arrives early on the global route is delayed at its root by a chain
   of ``sg13g2_buf_2``, highest branch first, in three rounds with a new
   global route each (commit b5ec5ad).

cts-3
   cts-2 with a single early clock pin on a branch net also delayed, a
   smaller fill factor and four rounds. Its insertion reached 4.03 ns on the
   global route and it added 653 buffers.

.. table:: Table 3  Trials on global-route arrivals, slow corner

   =====  ==================  ========  =======  ============================
   Trial  clk pins (ns)       Spread    Buffers  Result
   =====  ==================  ========  =======  ============================
   cts-1  2.718 to 3.501      0.783     none     route-12
   cts-2  3.250 to 3.752      0.502     227      route-11, stopped
   cts-3  3.631 to 4.028      0.397     653      insertion too late
   =====  ==================  ========  =======  ============================

Each round of cts-2 read the spread as 0.680, 0.887, 0.509 and 0.513 ns,
and its latest pin moved from 3.344 to 3.813 ns in the first round. The
chains' own delays matched their plan on the final global route (one buffer
0.161 ns against 0.17, two 0.275 ns against 0.26). In a repeat of the first
round without legalization, ``capture_writer.wr_data[30]`` moved from 3.013
to 3.508 ns with one 0.154 ns buffer on its path, so the rest came from the
delays of nets that the round did not change, each routed again by the next
global route. That the global route's clock arrivals move this much between
routes is the likely cause, and it was not shown directly.

3. Routing of the balanced tree
-------------------------------

Route-11 (cts-2, commit b5ec5ad) and route-12 (cts-1 with clock nets on
Metal4 and Metal5, commit c7d14ca) were built side by side from fresh clones
at eight threads. Route-11 was stopped after the route stage's repair
on the global route. Its branches, delayed by different amounts, gave
neighbouring registers clocks up to 0.36 ns apart, and paths between them
lost that margin. The worst was the BIST compare of sample memory 0, from
``rdata[36]`` to the collar's ``fail`` register, at -1.96 ns.

.. table:: Table 4  Setup at the slow corner in the route stage

   ========  ====================  ======================  ==================
   Run       After global route    After repair            Clock
   ========  ====================  ======================  ==================
   route-5   -0.98 ns              -0.44 ns                builder, Metal2-5
   route-11  -1.96 ns              -1.56 ns (TNS -6.93)    cts-2
   route-12  -0.92 ns              -0.44 ns (TNS -3.63)    builder, Metal4-5
   ========  ====================  ======================  ==================

Route-12 is the release candidate, so the tree stage in the repository is
the builder's trees with clock nets on Metal4 and Metal5 only. Its skew
after sign-off is given below.

4. Result
---------

Table 5 gives the own check on sign-off's SPEF of route-12 against route-10.
Keeping the clock nets on Metal4 and Metal5 did not shorten the free tree's
west branches as the global route had promised. Route-12's clock nets ran
88 of their 191 mm on Metal4 and Metal5 (route-10: 34 of 189 mm), and its
latest pins, in ``mbist_ctrl`` and ``pass_sequencer``, arrived 0.14 ns later
than route-10's. The ``clk`` pad's own net runs 1.45 mm on Metal3 to the two
root buffers, whose input slew of about 0.9 ns costs them 0.75 to 0.83 ns at
the slow corner, which points to a trunk of the flow's own as the next step.

.. table:: Table 5  Own clock tree check on sign-off's SPEF

   ========  ========================  ========================  =======================
   Run       Slow                      Typical                   Fast
   ========  ========================  ========================  =======================
   route-10  3.144 ns, skew 0.834      not run                   1.477 ns, skew 0.475
   route-12  3.288 ns, skew 0.964      2.196 ns, skew 0.712      1.578 ns, skew 0.554
   ========  ========================  ========================  =======================

The first figure is the insertion delay from the pad. Skew stays open at the
slow and typical corners (limit 0.6 ns) and stood in ``signoff/pending`` until route-14 (section 6).

5. Regional trees (cts-4 to cts-8)
----------------------------------

The builder's tree over registers that lie all over the core has two
faults that the arrivals of cts-1 show pin by pin. Its branch points are
the centres of sink sets, so a branch of the free tree ran from the core
centre west, 320 um south, back north, south again and north to its leaf
(15 buffers, 1.5 mm of wire for a leaf 600 um away), and single stages
with 300 um of wire and two loads took up to 0.41 ns. And it hangs some
register groups on a branch one level above the leaves, about one buffer
early. Trials cts-4 to cts-8 start from route-12's ``6_chains.odb``
(SHA-256 9efe4c03...) with clock nets on Metal4 and Metal5, and are read
on a global route with the route stage's layer settings, at the slow
corner, over the clk register pins of the func mode (4,160 pins).

cts-4
   The free registers split into 4 regions by k-means on their places,
   each with an ``sg13g2_buf_16`` root at its centre; the builder makes a
   tree per region and a short tree from the pad to the region roots.
   Regions delayed at their roots to the banks' mean on the placement
   estimate; bank trees as built.

cts-5
   cts-4 with 8 free regions.

cts-6
   8 free regions and 3 regions in each bank below its clock gate. Every
   region delayed at its root by ``sg13g2_buf_8`` chains to the latest
   region's median, read on a global route, in two rounds.

cts-7
   cts-6 with 10 free regions and 4 in each bank.

cts-8
   cts-6, then each register group whose driver's median arrives more
   than 0.08 ns before all pins' median gets its own buffer in front of
   it (52 buffers), read on a fourth global route. This is the tree
   stage of commit 8e426cb and of route-13.

.. table:: Table 6  Regional trees on the global route, slow corner

   =====  ==================  ========  ===================================
   Trial  clk pins (ns)       Spread    Note
   =====  ==================  ========  ===================================
   cts-1  2.718 to 3.501      0.783     builder's trees, route-12
   cts-4  2.726 to 3.349      0.623     west region's long leaf wires
   cts-5  2.703 to 3.245      0.542     free regions' medians 2.86 to 3.09
   cts-6  2.954 to 3.367      0.413     region medians 3.115 to 3.230
   cts-7  2.983 to 3.463      0.480     more regions, wider
   cts-8  3.060 to 3.367      0.307     route-13
   =====  ==================  ========  ===================================

The region medians move by up to 0.06 ns between global routes of the
same tree (cts-6: 3.056 to 3.163 ns after the first balance, 3.115 to
3.230 ns on the next route with at most one more buffer a region), which
bounds what balancing on a global route can do. The free regions need
seven to nine buffers (0.75 to 0.95 ns) at their roots to meet the bank
regions, which sit behind the clock gates and the banks' own top trees.
The latest pins of cts-8 hang on leaves whose last wire runs 250 to
400 um from their branch point; they are not changed. The pad's own net,
1.3 mm to the tree's root, takes 0.66 to 0.70 ns of the insertion on the
global route.

6. Route-14
-----------

Route-14 (record *Clean rebuild: route-14*) is cts-8's tree built again,
with the functional ECO stage's clock power trim and the clock fanout
stage's three buffer copies in region bank1_2. The own check on sign-off's
SPEF of its whole run (``make clock-tree``, commit 5c2cdc1) passed at all
three corners over 4,144 clock pins (4,112 registers and 32 macro pins),
as Table 7 gives.

.. table:: Table 7  Own clock tree check on sign-off's SPEF of route-14

   ========  ========================  ========================  =======================
   Run       Slow                      Typical                   Fast
   ========  ========================  ========================  =======================
   route-12  3.288 ns, skew 0.964      2.196 ns, skew 0.712      1.578 ns, skew 0.554
   route-14  3.210 ns, skew 0.419      2.053 ns, skew 0.266      1.417 ns, skew 0.198
   ========  ========================  ========================  =======================

At slow the latest pin is in the delay line (``stage_i[40]``) and the
earliest at 2.791 ns; at typical and fast the latest are sample memory
3's and 1's read registers and the earliest bank 1's noncoherent memory
read registers. The skew of 0.419 ns at slow is 0.10 ns wider than the
ECO extraction read on the routed database before the ECO stages
(0.315 ns, record *Route-13*), which the clock power trim and the
ECO stages' edits account for; it leaves 0.18 ns to the limit.

The tree stage left two buffers over the fanout limit of 8 in region
bank1_2, whose 142 sinks lie in a strip of about 480 by 106 um: the
builder's H-tree found no room for its middle levels there and hung 16
and 17 level-5 buffers on its two level-1 buffers (``7_cts.log``, path
depth 3, no leaf buffers). The stage's own report listed both, and no
check stopped on it. The clock fanout ECO stage splits them on the
routed database; a tree stage that keeps the limit itself (a region
split along its long side, or a check that fails the stage) was not
tried.

7. Not tried
------------

A trunk of the flow's own from the east pad to the core centre, each bank's
clock gate at the centre of its bank, a wider and spaced rule for the upper
clock nets, and moving the control units nearer the trunk were not tried.
