bank-2: reset and decompressor registered
=========================================

Commit c056413 registers the bank's ``rst_n`` at its port and the
decompressor's half-line before the out-buffer write. It also makes a line
request take a free entry the cycle after it arrives, which removes an
intake overflow found by the lookup model. The bank was placed again with
``make bank-place`` on the same floorplan.

============================  ===============  ===============
figure                        bank-1           bank-2
============================  ===============  ===============
cells / registers             49,126 / 14,658  50,797 / 15,362
utilization, synthesized      52.4%            53.5%
utilization, placed           58.9%            60.2%
SLVT share                    10.5%            10.3%
setup WNS / TNS               +6.6 ps / 0      +55.7 ps / 0
============================  ===============  ===============

The worst paths are now the fetch pointer into ``u_fetch.fetch_addr``
(+52.9 ps in a side run of the same RTL) and the decompressor's inner
stages into its new output register (+56 ps). The paths that bank-1
named moved to +118 ps and more. The bank's views for the top
(``make bank-abstract``) come from this placement, with an ideal clock, so
the top's timing against them is an estimate. Hold at the fast corner,
the clock tree and routing were not run.
