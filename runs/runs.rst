.. ------------------------------------------------------------------
.. runs.rst    Table of flow runs
.. ------------------------------------------------------------------

Runs
====

Each row is one run of the flow, named so that the run records can cite
it. Timing is in func mode with ideal clocks and parasitics estimated from
placement, with setup at the slow corner and hold at the fast corner (ns).
Overflow is the final overflow of global placement, or of global routing
for the routed runs. Area is the design area that OpenROAD reports at the
last stage reached (cells and macros, in um2). The DRC count is the
detailed router's final marker count. Timing of the routed trial is
sign-off's, with extracted parasitics, in func mode.

===========  ===================================  ======  ========  ==========  ======  ========  ========  =========
Run          Commit or state                      Stage   WNS       TNS         Hold    Overflow  DRC       Area
===========  ===================================  ======  ========  ==========  ======  ========  ========  =========
place-base   8c8bf34                              legal   -150.081  -208,998.2  -0.210  0.099     unrouted  1,533,758
rsz-1        8c8bf34 and the repair stage         repair  +0.092    0.000       unread  0.099     unrouted  1,556,287
rsz-2        rsz-1 and one tie cell per pin       legal   +0.071    0.000       -0.286  0.099     unrouted  1,584,456
rsz-3        rsz-2 and BIST enables repaired      legal   +0.071    0.000       -0.286  0.099     unrouted  1,584,510
rsz-4        rsz-3 with a setup margin of 0.3 ns  legal   +0.285    0.000       -0.286  0.099     unrouted  1,584,576
rsz-5        rsz-3 with a setup margin of 0.5 ns  legal   +0.472    0.000       -0.286  0.099     unrouted  1,584,694
rsz-6        rsz-5 and 5% filter region growth    legal   +0.430    0.000       -0.270  0.099     unrouted  1,585,056
grt-1        8547f14 and the back-end stages      global  unread    unread      unread  13        unrouted  unread
grt-2        grt-1, adjustments 0.20 and 0.05     global  -0.79     -18.72      -0.05   0         unrouted  unread
route-trial  8c8bf34 and the back-end stages      routed  -10.896   -2,079      -0.086  0         0         1,625,400
route-1      e5d31bb, route continued             routed  -8.899    -2,020      -0.065  0         0         1,654,680
place-rc1    0bc28c9 RC, before chain removal     legal   -0.926    -123.306    unread  unread    unrouted  unread
place-rc2    place-rc1 and rebuffer chains out    legal   -0.471    -32.700     unread  unread    unrouted  1,600,983
place-rc3    c2b9ff2 peak sort input register     repair  -0.164    unread      unread  unread    unrouted  1,610,402
place-rc4    place-rc3, filter region 12% room    legal   -0.272    -0.537      -0.222  unread    unrouted  1,607,003
route-2      place-rc4 and the back-end stages    global  -0.88     -10.45      -1.08   187       unrouted  1,678,759
route-3      route-2 and port nets kept           routed  -3.346    -21.21      +0.027  0         0         1,688,191
route-4      route-3 repair with a slew target    global  -0.91     -54.24      -0.27   allowed   unrouted  unread
route-5      2da8417, 92 um sample channel        routed  -0.444    -6.36       +0.002  0         0         1,691,302
route-6      route-5 and a shift hold stage       global  unread    unread      unread  0         unrouted  unread
route-7      route-6 with rows cut in floorplan   legal   unread    unread      unread  unread    unrouted  unread
route-8      route-6 without chain removal        global  -1.99     -16.00      +0.04   0         unrouted  unread
route-9      route-5 and the macro edges stage    routed  -0.893    -7.75       +0.002  0         0         1,691,319
route-10     route-9 and the ECO stages           routed  +0.137    0           +0.031  0         0         1,695,071
route-11     b5ec5ad, balanced clock tree         global  -1.56     -6.93       unread  unread    unrouted  unread
route-12     bd71559, clean rebuild               routed  +0.192    0           +0.040  0         0         1,695,131
route-13     8e426cb, regional tree, stopped      routed  -0.38     -1.69       -0.00   unread    unread    unread
route-14     b181e55 to 5c2cdc1, clean rebuild    routed  +0.200    0           +0.064  0         0         1,683,400
route-15     c14576f, clock tree for power        routed  +0.176    0           +0.067  0         0         1,659,028
route-16     route-15 and e2d78a8 ECO stages      routed  +0.178    0           +0.067  0         0         1,658,717
spares-1     spares in the filter region          repair  unread    unread      unread  unread    unrouted  unread
spares-2     spares-1, none in the region         repair  unread    unread      unread  unread    unrouted  unread
spares-3     spares-2, 20% filter room            legal   -0.106    -1.272      unread  unread    unrouted  1,619,145
spares-4     spares-3, second repair round        legal   +0.321    0.000       unread  unread    unrouted  1,620,954
route-17     c208eee, spares and VERSION ties     routed  +0.141    0           +0.057  0         0         1,668,482
route-18     8bc2075, fresh clone, release 1.2    routed  +0.141    0           +0.057  0         0         1,668,482
route-18b    v1.2, fresh clone, rebuilt           routed  +0.141    0           +0.057  0         0         1,668,482
held-1       route-18, held-wire stage, strict    routed  unread    unread      unread  unread    8         1,668,482
held-2       route-18, held-wire stage            routed  +0.144    0           +0.057  0         0         1,668,482
step-1       960f892 on 861fc2d base, rel. 1.3    routed  +0.144    0           +0.057  0         0         1,668,482
g150-1       af73c3c, flow at 6.6666 ns           repair  +0.238    0.000       unread  0.099     unrouted  1,627,252
g150-2       604dd1f, filter region 30% room      place   unread    unread      unread  unread    unrouted  unread
g150-3       062c3d8, spare reach, to timing ECO  eco     -1.295    -7.066      -0.128  0         0         1,670,197
r20          5000a03, flow's extracted view      routed  +0.090    0           unread  0         unread    1,676,437
f20          25909c5, fresh clone, r20's files    routed  +0.084    0           +0.036  0         0         1,676,437
ct-1         r20, clock pin clusters              routed  -0.051    unread      +0.020  unread    unread    unread
ct-2         ct-1, relays and clock hold repair   routed  -0.076    unread      +0.039  unread    unread    unread
ct-3         ct-2 and the final ECO stage         routed  +0.231    0           +0.011  unread    unread    unread
ct-4         970f910, final stage hold twice      routed  +0.248    0           +0.065  unread    0         1,679,534
f21          970f910, fresh clone, ct-4's files   routed  +0.248    0           +0.065  unread    0         1,679,534
ct-5         ct-4, far copies on the input net    routed  +0.163    0           +0.063  unread    unread    unread
r21-1        65e28ba, RTL mend, region 30%        repair  -0.801    -11.341     unread  unread    unrouted  1,633,394
r21-2        r21-1, region for 40% growth         repair  -0.668    -9.987      unread  unread    unrouted  1,636,651
r21          473fc52, legalizer without group     routed  +0.158    0           +0.052  0         0         1,676,370
r21b         r21, memory clocks within 0.4 ns     route   unread    unread      unread  unread    unrouted  unread
f22          a3c4885, fresh clone, r21's files    routed  +0.158    0           +0.052  0         0         1,676,370
r22          fd5baa2, memory diodes, ring 5 um    routed  +0.121    0           +0.049  0         0         1,698,676
r23          ba35e03, hold stage in every mode    routed  +0.120    0           +0.086  0         0         1,710,642
===========  ===================================  ======  ========  ==========  ======  ========  ========  =========

Rows place-rc1 onwards use wire estimates that follow extraction
(record Wire estimates that follow extraction). Their timing columns are
the flow's own. They are read after legalization for the placement runs,
after the clock tree stage for route-2 (its global route overflowed) and
after the last global route for route-4, whose overflow was allowed and
which was stopped in antenna repair. Route-3's are sign-off's, with extracted parasitics, in
func mode (setup at slow, hold at fast). Overflow of the place-rc runs
was not read.

Route-5, route-9, route-10 and route-12 are sign-off's figures, like
route-3's. Route-11's are the flow's own after repair on its global route,
where it was stopped. Route-13's are the flow's own after the route
stage's repair on its global route; it stopped in the functional ECO
stage (record Route-13). Route-14's, route-15's and route-16's are sign-off's, like route-12's.
Route-17's are sign-off's on route-17r, its copy with the spare tie nets
renamed, and route-18's are sign-off's. Route-6
stopped in setup repair after global routing and route-7 in legalization.
Route-8 was stopped after its last global route, and its columns are the
flow's own there.

Runs grt-1 and grt-2 are described in the comment of ``flow/route.tcl``.
The other runs are described in these records:

- Placement repair stage (place-base and rsz-1)
- Tie cells (rsz-2)
- BIST enable net (rsz-3)
- Setup margin and filter region headroom (rsz-4 to rsz-6)
- First routed trial (route-trial)
- First routed database of the committed flow (route-1)
- Wire estimates that follow extraction (place-rc1 to place-rc4)
- Routing with repair after global routing (route-2 to route-4)
- First whole sign-off run (route-3)
- Second whole sign-off pass (route-5 to route-9)
- ECO stages on the routed database (route-10)
- Clock tree balance at the tree stage (trials cts-1 to cts-3, route-11)
- Clean rebuild: route-12

The views handed off from route-10 and their read-back are described in
the record Hand-off views of route-10, and its drop at the virus load in
Static IR drop at the virus load (route-10). Route-3's LVS short is
described in LVS short of route-3.
Route-14's virus power is broken down by group, unit and clock level in
Power breakdown of release 1.0 (route-14).
The reproducible GDS and the release bars of release 1.0 are described in
Release 1.0: reproducible GDS and release bars.
The clock tree for power (trials cts-9 to cts-13 and route-15) is
described in Clock tree for power, and route-16, release 1.1, in Release
1.1: route-16.
The spare cell runs spares-1 to spares-4 and the tree trials cts-14 to
cts-20 of release 1.2 are described in Spare cells: placement and clock
tree trials, route-17 in Route-17, route-18 in Release 1.2: route-18,
and the metal-only ECO runs on them in Metal-only ECO stage.
Route-18b, held-1, held-2 and step-1, release 1.3, are described in
Release 1.3: metal-only stepping of route-18, and held-1 and held-2 also
in Metal-only ECO stage, section 4. Route-18b's timing is route-18's,
since its database is the same byte for byte, and held-2's is step-1's
for the same reason.
Runs g150-1 to g150-3, r20, f20, ct-1 to ct-5, f21, r21-1 to r21b, f22, r22 and r23, release 2.0, are described in Release 2.0:
the 150 MHz grade on new masks. Their timing is at 6.6666 ns. G150-3
stopped in its timing ECO, and its row gives the flow's own extracted view
after the first ECO round was routed. Rows f20 and ct-1 to ct-4 give
sign-off's timing of the grade (worst of every mode, hold at fast), and
ct-1 to ct-5 ran on r20's database from the clock stage on. Rows r21-1
and r21-2 stopped in legalization and give the repair stage's view, r21
gives sign-off's timing of the grade, and r21b crashed in its route stage.
F22 rebuilt r21's three files byte for byte, so its row is r21's. R22
gives sign-off's timing of the grade (so-22), whose shift hold at fast
misses the 0.05 ns goal. R23 ran r22's database on from the hold stage and
gives sign-off's timing of the grade (so-23); its area is the hold
stage's.

