bank-3: the bank routed and through a whole sign-off run
========================================================

Commit 3dc8474 takes the bank from placement to GDS (``make bank-gds
bank-chains``): eight scan chains stitched after global placement, the
clock tree, global and detailed routing on M1 to M6, extraction and the
GDS merge. The whole flow rebuilds in about 11 minutes on four threads.
One whole ``signoff run signoff/lsu_bank.toml`` was made on that layout
(output in ``build/signoff/lsu_bank_full``).

=====================================  ===========================================
figure                                 value
=====================================  ===========================================
scan chains                            8 chains of 1,920 or 1,921 flip-flops, each
                                       behind a lockup latch
clock tree                             1,071 buffers, latency 285 to 301 ps,
                                       skew 16.7 ps (estimated wires)
global route overflow                  1 track on one gcell edge at the end
detailed route                         0 violations, 0 antenna violations
setup, routed and extracted            met in every mode and corner (sign-off slack)
hold, fast corner                      +4.2 ps in the flow; met in sign-off
SLVT share                             3.4% of logic cells
=====================================  ===========================================

Sign-off verdicts
-----------------

=============  =======  ===================================================================
check          verdict  note
=============  =======  ===================================================================
lock           PASS
placement      PASS
size           PASS
grid           PASS
design         PASS
structure      PASS     eight lockup latches and ``fill_id[7]`` listed
crossings      PASS
lvs            PASS     the SRAMs are empty cells, compared as black boxes
equiv, rtl     PASS     scan outputs not compared, ``scan_en`` held at 0
slack          PASS     72 items, four modes at each corner
corners        PASS
bench          PASS
coverage       PASS
macros         PASS
drc            PASS
routing        PASS
power          PASS
exceptions     PASS
constrained    PASS
sdc            PASS
electrical     FAIL     ``rst_n`` met a gate and a hold buffer with no port buffer between
gatesim        FAIL     the arbiter's credit assertion fired from random start states
mutants        FAIL     only because the pending list still held the bank's row
ir             FAIL     1.30% on VDD and 1.31% on VSS, at the tag macros, against 0.8%
clocks         FAIL     52 of 15,370 clock pins up to 155 ps of slew at TT, against 60 ps
record         ERROR    no row in ``runs/signoff.csv`` yet
=============  =======  ===================================================================

The run took 66 minutes on a loaded machine. The bank's build folder was
rebuilt from the same scripts while the run's last checks (power, IR drop,
clocks) were reading it; their figures are from that run as printed. The
IR drop peaks at the tag macros in the east column, where the kit's
M5 and M6 mesh of 5.4 um pitch is the only feed; the clock slew misses are
behind clock gates in the metadata cache. The mutant row left the pending
list once the bank's draw reached 28 of 30. A buffer put back behind
``rst_n`` after repair left 11 router violations, and a simulation-only
reset flag for the assertions was refused by the design check, so both
of those failures stay open and are listed.
