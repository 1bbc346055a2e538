Runs
====

Each row is one run that decided something. Slack is at SS with the SDC's derates and
uncertainty, hold at FF where the stage has a clock tree (ideal clocks before it). Overflow is
from global routing, DRC is the router's count, area is the standard-cell area in um2.

=====  =======  ===================  ========  ==========  =========  ========  =======  ======  ==================
level  stage    run                  WNS (ps)  TNS (ps)    hold (ps)  overflow  DRC      area    record
=====  =======  ===================  ========  ==========  =========  ========  =======  ======  ==================
bank   place    first netlist        -98.3     n/a         n/a        n/a       n/a      n/a     bank_place.rst
bank   place    pipelined report     +52.5     0           -21.4      0         n/a      n/a     bank_place.rst
bank   place    CI netlist           +42.1     0           +8.1       0         n/a      n/a     bank_place.rst
bank   route    final                +23.4     0           +4.3       0         0        11,121  bank_place.rst
bank   signoff  first whole run      +29.0     0           +3.8       0         0        11,121  bank_signoff_1.rst
bank   signoff  third whole run      +37.0     0           +3.0       406       0        10,974  bank_signoff_3.rst
bank   signoff  fourth, rebuilt      +37.0     0           +3.0       n/a       0        10,974  bank_signoff_4.rst
tile   place    flat netlist         -1,081.7  -2,220,000  n/a        80,153    n/a      n/a     tile_place.rst
tile   place    central fence (a3)   -157.2    -137,805    -11.1      304,529   n/a      20,878  tile_place.rst
tile   place    SRAMs packed (a4)    -155.2    -69,200     -11.2      276,621   n/a      n/a     tile_place.rst
tile   place    pipelined RTL        +12.1     0           -11.2      n/a       n/a      n/a     tile_place.rst
tile   cts      60 um trunk bound    -200.1    -106,870    +0.9       n/a       n/a      n/a     tile_route.rst
tile   groute   balanced on routes   -277.9    -427,118    -115.5     13,815    n/a      27,087  tile_route.rst
tile   route    two calls            n/a       n/a         n/a        n/a       0        n/a     tile_route.rst
tile   final    extracted            -364.6    -486,803    -64.5      n/a       0        27,087  tile_route.rst
tile   groute   trial, 3 shorts      -232.8    -64,634     -0.3       5,844     3        n/a     tile_route.rst
tile   cts      balanced tree        -138.1    -30,197     +2.0       n/a       n/a      n/a     tile_route.rst
tile   groute   Vt recovery          -208.0    -89,433     -6.8       6,208     n/a      n/a     tile_route.rst
tile   final    second, extracted    -173.0    -58,389     -18.8      n/a       0        25,950  tile_route.rst
tile   signoff  whole, first tile    n/a       n/a         n/a        n/a       0        n/a     tile_signoff_2.rst
tile   signoff  second tile, --only  -186.5    -48,880     -92.5      n/a       n/a      25,493  tile_signoff_2.rst
tile   signoff  whole, second tile   n/a       n/a         n/a        n/a       0        n/a     tile_signoff_3.rst
tile   eco      third, extracted     -172.8    -58,798     -0.0       1,145     0        25,979  tile_route.rst
tile   signoff  third tile, --only   -186.2    -49,080     -11.6      n/a       n/a      n/a     tile_signoff_3.rst
tile   eco      fourth, extracted    -160.4    -58,925     +5.1       n/a       0        25,568  tile_route.rst
tile   signoff  whole, fourth tile   n/a       n/a         n/a        n/a       n/a      n/a     tile_signoff_4.rst
tile   signoff  fourth tile, --only  -154.3    -49,080     -5.1       n/a       n/a      n/a     tile_signoff_4.rst
tile   signoff  whole, fourth tile   -154.3    n/a         -5.1       n/a       n/a      n/a     tile_signoff_5.rst
tile   groute   crossbar on grants   -172.9    -154,063    -4.7       9,524     n/a      n/a     tile_route.rst
tile   eco      crossbar on grants   n/a       n/a         n/a        19,380    147,702  n/a     tile_route.rst
tile   groute   request path trial   -103.2    -32,003     -3.7       4,546     n/a      n/a     tile_route.rst
tile   route    request path trial   n/a       n/a         n/a        n/a       2,013    n/a     tile_route.rst
tile   cts      fifth, frozen RTL    -60.6     -8,979      +1.7       n/a       n/a      n/a     tile_route.rst
tile   groute   fifth, frozen RTL    -168.2    -42,940     -7.2       3,867     n/a      n/a     tile_route.rst
tile   route    fifth, frozen RTL    n/a       n/a         n/a        n/a       21       n/a     tile_route.rst
tile   signoff  crossings, 7 bits    n/a       n/a         n/a        n/a       n/a      n/a     tile_signoff_6.rst
tile   signoff  fourth, rebuilt      -154.3    -49,080     -5.1       n/a       n/a      n/a     tile_signoff_6.rst
tile   hold     8 pads, --only       -154.3    n/a         -0.1       n/a       0        n/a     tile_route.rst
tile   hold     25 pads, --only      -154.3    -49,080     +0.1       n/a       0        25,570  tile_signoff_6.rst
tile   clock    clock stage          -160.4    -58,829     +5.1       n/a       0        n/a     tile_route.rst
tile   signoff  clock stage, --only  -154.3    -48,980     +0.1       n/a       0        25,569  tile_signoff_7.rst
bank   signoff  fifth, GDS again     +37.0     0           +3.0       n/a       0        10,974  bank_signoff_5.rst
=====  =======  ===================  ========  ==========  =========  ========  =======  ======  ==================

The first synthesis of both levels is recorded in synthesis.rst. n/a marks a figure that the
run did not produce. The tile's sign-off rows give the DRC deck's count (the first and second
tiles' whole runs, both stopped in the routing check) and the sign-off's own slack, hold over
both modes, and cell area (the second tile's ``--only`` runs). The tile's overflow of the first
run counts congested gcells; that of the later runs counts tracks over the adjusted capacity,
and the ECO row gives that of its first round's incremental global route. The fourth tile's
area is the project check's standard-cell area without taps and fill.
