Runs
====

One row for each run that decided something. Times are slow-corner slacks
(SS, 0.63 V, 100 C, 5% OCV and 27 ps uncertainty) at the stage reached, with
an ideal clock before the clock tree. Overflow is the global router's
estimate at placement, or on the global route for runs that went past the
clock tree, and DRC counts the detailed router's violations. Area is the
outline. Each run has its record beside this table.

============  ==========  =========  ========  ========  ===========  =========  =====  ==============  ====================================
run           commit      stage      WNS (ps)  TNS (ns)  hold (ps)    overflow   DRC    area (um2)      record
============  ==========  =========  ========  ========  ===========  =========  =====  ==============  ====================================
bank-1        fc4e4c6     placement  +6.6      0         +19 (ideal)  not run    \-     27,201          `bank-1 <bank-1.rst>`__
bank-2        c056413     placement  +55.7     0         not run      not run    \-     27,201          `bank-2 <bank-2.rst>`__
bank-3        3dc8474     sign-off   met       0         met          1          0      27,201          `bank-3 <bank-3.rst>`__
bank-4        c38892a     sign-off   met       0         met          not read   0      27,201          `bank-4 <bank-4.rst>`__
bank-5        5c684a7     sign-off   met       0         met          not read   0      27,201          `top-18 <top-18.rst>`__
bank-6        d818eab     final      0.0       0         +4.8         not read   0      27,201          `bank-6 <bank-6.rst>`__
bank-6        d14c8c9     sign-off   0.0       0         +2.7         not read   0      27,201          `top-21 <top-21.rst>`__
bank-6        6fdcc1a     sign-off   0.0       0         +2.7         not read   0      27,201          `top-22 <top-22.rst>`__
top-1A        475033d     placement  -1,273    -1,270    not run      1,326,500  \-     315,790         `top-1 <top-1.rst>`__
top-1B        475033d     placement  -10,213   -4,232    not run      1,778,589  \-     315,790         `top-1 <top-1.rst>`__
top-1C        475033d     placement  -726      -21.7     not run      188,793    \-     315,790         `top-1 <top-1.rst>`__
top-1D        475033d     placement  -260      -21.6     -19.5        202,677    \-     315,790         `top-1 <top-1.rst>`__
top-1E        475033d     placement  -1,765    -1,088    not run      not run    \-     315,790         `top-1 <top-1.rst>`__
top-2         d0609f4     placement  -69.2     -4.2      -10 (ideal)  103,215    \-     315,790         `top-2 <top-2.rst>`__
top-3         306c132     placement  +13.3     0         -9.7, ideal  8,006      \-     315,790         `top-3 <top-3.rst>`__
top-4A        e73dd2f     clock      -94       not read  met          55,359     \-     315,790         `top-4 <top-4.rst>`__
top-4B        3b3d8b2     sign-off   not read  not read  not read     32,008     464k   315,790         `top-4 <top-4.rst>`__
top-5         ce50fae     route      -331      not read  -91          4          3,079  315,790         `top-5 <top-5.rst>`__
top-6         295925e     sign-off   -531      -64.8     -934         5          108    324,548         `top-6 <top-6.rst>`__
top-7         3084d85     sign-off   -249      -15.7     met          2          70     324,548         `top-7 <top-7.rst>`__
top-8         1f38369     route      -43.0     not read  -2.8         0          112    324,548         `top-8 <top-8.rst>`__
top-9         2317436     clock      -78.5     -1.0      met          not read   \-     324,548         `top-8 <top-8.rst>`__
top-10        eb87fab     clock      -92.0     -0.11     met          13         \-     324,548         `top-8 <top-8.rst>`__
top-11A       8feede8     placement  -30.2     -0.03     not run      524        \-     324,548         `top-8 <top-8.rst>`__
top-11B       8feede8+    placement  not read  not read  not run      703        \-     324,548         `top-8 <top-8.rst>`__
top-11        5375382     final      -766.6    -133      +4.6         11         59     324,548         `top-8 <top-8.rst>`__
top-12        7e25eba     sign-off   -381.0    -53.9     -0.5         4          0      324,548         `top-12 <top-12.rst>`__
top-13        a468885     final      -235.2    -30.9     -2.3         0          0      324,548         `top-12 <top-12.rst>`__
top-14        a468885+    final      -231.7    -30.1     -15.7        0          0      324,548         `top-12 <top-12.rst>`__
top-15        225cb5c     sign-off   -170.3    -9.1      -28.8        0          0      324,548         `top-12 <top-12.rst>`__
top-16        225cb5c+    clock      stopped   \-        \-           \-         \-     324,548         `top-12 <top-12.rst>`__
top-17        225cb5c+    final      -174.2    -9.1      -46.3        0          0      324,548         `top-12 <top-12.rst>`__
top-18        1cd5bd2     sign-off   +1.0      0         +4.1         0          0      324,548         `top-18 <top-18.rst>`__
top-19        69196d6     sign-off   +8.7      0         +1.7         0          0      324,548         `top-19 <top-19.rst>`__
top-20        5a8121e     sign-off   +10.0     0         +5.0         1          0      324,548         `top-20 <top-20.rst>`__
top-21        d14c8c9     sign-off   -2.0      -0.014    +4.2         0          0      324,548         `top-21 <top-21.rst>`__
top-22        2053dea     sign-off   +2.6      0         +1.4         1          0      324,548         `top-22 <top-22.rst>`__
top-23        3d21c9f     sign-off   +2.6      0         +1.4         1          0      324,548         `top-23 <top-23.rst>`__
top-24        3021625     final      -191.2    -5.720    -30.5        756        0      324,548         `top-24 <top-24.rst>`__
top-25        b43e2ff     clock      -2,263.9  -577.5    -166.4       19,643     \-     324,548         `top-25 <top-25.rst>`__
top-26        715887b+    final      +0.1      0         +1.4         0          0      324,548         `top-26 <top-26.rst>`__
bank-6        e3dfd9d     sign-off   met       0         met          not read   0      27,201          `top-27 <top-27.rst>`__
top-27        d129578     sign-off   +4.7      0         +1.4         0          0      324,548         `top-27 <top-27.rst>`__
============  ==========  =========  ========  ========  ===========  =========  =====  ==============  ====================================
