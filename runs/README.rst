.. ============================================================================
.. README.rst : table of implementation runs
.. ============================================================================

Runs
====

Each row is one run that decided something. Setup figures are at SS, with
ideal clocks at placement and propagated clocks from the clock tree on, hold
at FF. Areas are of cells and macros where the column says cells. Overflow
is that of a global route of the database. Figures resting on the SRAMs'
typical-only timing view are estimates.

.. table:: Runs

   =======================  =======  =========  ======  ======  =======  ========  =======  =============  ============================
   Run                      Commit   Stage      WNS ps  TNS ps  Hold ps  Overflow  DRC      Area um2       Record
   =======================  =======  =========  ======  ======  =======  ========  =======  =============  ============================
   synthesis 1              80065f4  synthesis  n/a     n/a     n/a      n/a       n/a      6,203 slice    synthesis_1.rst
   ime_slice place 1        cd3a6a5  placement  +17.7   0       -12.7    0         n/a      13,459 core    ime_slice_place_1.rst
   anteater_ime place 1     cd3a6a5  placement  +1.9    0       +6.0     1,351     n/a      135,800 die    anteater_ime_place_1.rst
   gate 1                   cd3a6a5  placement  n/a     n/a     n/a      n/a       n/a      n/a            gate_1.rst
   read latency 1           f3cdaf0  synthesis  n/a     n/a     n/a      n/a       n/a      n/a            read_latency_1.rst
   four-state 1             d281a46  RTL        n/a     n/a     n/a      n/a       n/a      n/a            fourstate_1.rst
   ime_slice cts 1          58c9f7e  CTS        -42.9   -538.5  +7.0     n/a       n/a      7,103 cells    ime_slice_cts_1.rst
   ime_slice cts 2          2cd7755  GRT        +0.6    0       +8.0     0         n/a      7,121 cells    ime_slice_cts_1.rst
   anteater_ime place 2     2cd7755  placement  +6.8    0       n/a      3         n/a      142,783 die    anteater_ime_place_2.rst
   anteater_ime cts 1       b047812  CTS        -42.1   -97.0   -1.1     n/a       n/a      n/a            anteater_ime_cts_1.rst
   anteater_ime cts 2       7055956  CTS        -18.7   -19.6   -2.4     n/a       n/a      n/a            anteater_ime_cts_1.rst
   anteater_ime grt 1       7a80692  GRT        n/a     n/a     n/a      19        n/a      n/a            anteater_ime_cts_1.rst
   anteater_ime grt 2       7e46480  GRT        -25.9   -101.7  +4.7     0         n/a      n/a            anteater_ime_grt_2.rst
   ime_slice signoff 1      7a80692  GDS        -17.8   -146.8  -6.7     0         0        13,493 core    ime_slice_signoff_1.rst
   ime_slice eco 1          7a80692  ECO        -17.8   n/a     -5.8     n/a       n/a      n/a            ime_slice_eco_1.rst
   ime_slice signoff 2      f549a3b  GDS        -2.1    -2.1    -14.5    0         0        13,493 core    ime_slice_signoff_2.rst
   RTL freeze               035657a  RTL        n/a     n/a     n/a      n/a       n/a      n/a            rtl_freeze.rst
   own checks 1             f549a3b  GDS        n/a     n/a     n/a      n/a       n/a      n/a            own_checks_1.rst
   anteater_ime route 1     1758171  route      n/a     n/a     n/a      0         630      n/a            anteater_ime_route_1.rst
   anteater_ime eco 1       27226bd  ECO        -50.7   -135.6  -13.3    n/a       630      n/a            anteater_ime_signoff_1.rst
   anteater_ime signoff 1   27226bd  GDS        n/a     n/a     -46.9    n/a       767      141,958 core   anteater_ime_signoff_1.rst
   own checks 2             27226bd  GDS        -69.2   -228.5  -66.8    n/a       n/a      n/a            own_checks_2.rst
   ime_slice eco 2          4d3e9bd  ECO        -17.2   n/a     -15.6    n/a       9        n/a            ime_slice_eco_2.rst
   anteater_ime cts 3       c148958  CTS        -101.8  n/a     n/a      n/a       n/a      n/a            make_signoff_1.rst
   ime_slice route 2        f670660  route      -33.2   n/a     +0.5     0         0        n/a            make_signoff_1.rst
   ime_slice eco 3          f670660  ECO        -38.3   n/a     +2.2     n/a       0        n/a            make_signoff_1.rst
   anteater_ime cts 4       f670660  CTS        -89.2   -320    +6.7     n/a       n/a      n/a            make_signoff_1.rst
   anteater_ime grt 3       f670660  GRT        -47.8   -124.7  +14.5    0         n/a      n/a            make_signoff_1.rst
   anteater_ime route 2     f670660  route      n/a     n/a     n/a      0         10       n/a            make_signoff_1.rst
   ime_slice route 3        94b103d  route      -33.2   n/a     +0.5     0         0        n/a            make_signoff_2.rst
   ime_slice eco 4          94b103d  ECO        +4.0    n/a     -0.4     n/a       0        n/a            make_signoff_2.rst
   anteater_ime cts 5       bddaa56  CTS        -64.3   -519.7  +13.7    n/a       n/a      n/a            make_signoff_2.rst
   anteater_ime grt 4       bddaa56  GRT        -81.5   -1783   +4.1     0         n/a      n/a            make_signoff_2.rst
   mutants 1                9d1cefe  RTL        n/a     n/a     n/a      n/a       n/a      n/a            mutants_1.rst
   anteater_ime place 3     e0d8e69  placement  failed  n/a     n/a      n/a       n/a      n/a            make_signoff_3.rst
   anteater_ime place 4     a679d9f  placement  +2.3    0       n/a      n/a       n/a      n/a            make_signoff_3.rst
   anteater_ime cts 6       a679d9f  CTS        -1.3    -2.8    +11.0    n/a       n/a      n/a            make_signoff_3.rst
   anteater_ime grt 5       a679d9f  GRT        -1.7    -1.7    +8.0     0         n/a      n/a            make_signoff_3.rst
   anteater_ime route 3     a679d9f  route      -29.8   -494.1  -17.4    n/a       0        n/a            make_signoff_3.rst
   anteater_ime eco 2       a679d9f  ECO        -6.0    -7.6    -17.4    n/a       0        n/a            make_signoff_3.rst
   ime_slice route 4        a679d9f  route      -33.2   n/a     +0.5     n/a       0        n/a            make_signoff_3.rst
   ime_slice eco 5          a679d9f  ECO        -3.2    -3.2    +7.2     n/a       0        n/a            make_signoff_3.rst
   ime_slice signoff 3      dc3291e  GDS        -3.2    -3.2    +7.2     n/a       0        13,131 core    make_signoff_3.rst
   anteater_ime signoff 2   dc3291e  GDS        -10.2   -10.8   -45.0    n/a       fail     139,150 core   make_signoff_3.rst
   own checks 3             dc3291e  GDS        -156.5  n/a     -18.7    n/a       n/a      n/a            make_signoff_3.rst
   anteater_ime eco 3       d7b7886  ECO        -22.9   -43.7   -9.1     n/a       91,510   n/a            make_signoff_3.rst
   anteater_ime pdn 1       8ce1a4c  PDN        n/a     n/a     n/a      n/a       n/a      n/a            anteater_ime_pdn_1.rst
   mutants 2                30dbb76  RTL        n/a     n/a     n/a      n/a       n/a      n/a            mutants_2.rst
   ime_slice route 5        d3c2a5f  route      n/a     n/a     n/a      n/a       0        n/a            make_signoff_4.rst
   ime_slice eco 6          d3c2a5f  ECO        +5.2    0       +6.3     n/a       0        n/a            make_signoff_4.rst
   anteater_ime place 5     d445d04  placement  +2.8    0       n/a      n/a       n/a      n/a            make_signoff_4.rst
   anteater_ime cts 7       d445d04  CTS        -74.4   -982.1  +4.2     n/a       n/a      n/a            make_signoff_4.rst
   anteater_ime grt 6       d445d04  GRT        -35.6   -241.6  +14.7    0         n/a      n/a            make_signoff_4.rst
   anteater_ime route 4     d445d04  route      -97.8   -4371   -20.9    n/a       0        n/a            make_signoff_4.rst
   anteater_ime eco 4       d3c2a5f  ECO        -43.3   -565.2  -13.2    n/a       0        n/a            make_signoff_4.rst
   ime_slice signoff 4      30dbb76  GDS        +5.2    0       +7.6     n/a       0        13,131 core    make_signoff_4.rst
   anteater_ime signoff 3   30dbb76  GDS        -43.3   n/a     -10.4    n/a       0        139,153 core   make_signoff_4.rst
   own checks 4             30dbb76  GDS        -152.3  n/a     -20.1    n/a       n/a      n/a            make_signoff_4.rst
   read latency 2           07bc609  GDS        n/a     n/a     n/a      n/a       n/a      n/a            read_latency_2.rst
   clock arrival 1          30dbb76  GDS        n/a     n/a     n/a      n/a       n/a      n/a            clock_arrival_1.rst
   pin table 1              5151f7c  GDS        n/a     n/a     n/a      n/a       n/a      n/a            pin_table_1.rst
   unit tests 1             197324e  RTL        n/a     n/a     n/a      n/a       n/a      n/a            unit_tests_1.rst
   correlation 1            c1c50a8  GDS        n/a     n/a     n/a      n/a       n/a      n/a            extraction_correlation_1.rst
   anteater_ime cts 8       ec128c4  CTS        -0.2    -0.2    +2.3     n/a       n/a      n/a            anteater_ime_cts_8.rst
   anteater_ime grt 7       ec128c4  GRT        +0.3    0       +4.7     0         n/a      n/a            anteater_ime_cts_8.rst
   flat timing 2            138f13e  GDS        -42.5   -530.7  -20.1    n/a       n/a      n/a            flat_timing_2.rst
   ime_slice grt 6          03ceeaf  GRT        +0.7    0       +8.0     0         n/a      n/a            make_signoff_5.rst
   ime_slice route 6        03ceeaf  route      -9.2    n/a     +6.1     n/a       0        n/a            make_signoff_5.rst
   ime_slice eco 7          ec128c4  ECO        +8.5    0       +7.7     n/a       0        n/a            make_signoff_5.rst
   ime_slice signoff 5      a1bd389  GDS        +8.2    0       +7.7     n/a       0        13,381 core    make_signoff_5.rst
   anteater_ime place 6     7f95ef3  placement  +3.6    0       n/a      n/a       n/a      141,371 die    make_signoff_5.rst
   anteater_ime route 5     ec128c4  route      -70.3   n/a     -7.5     n/a       0        n/a            make_signoff_5.rst
   handoff 1                56f84ab  hand-off   -43.3   n/a     -10.4    n/a       n/a      n/a            handoff_1.rst
   anteater_ime signoff 6   cdde3de  GDS        -4.9    -7.2    -1.9     n/a       0        140,552 core   anteater_ime_signoff_6.rst
   anteater_ime eco 5       31720e0  ECO        +5.0    n/a     +4.9     n/a       n/a      n/a            anteater_ime_eco_5.rst
   ime_slice signoff 6      31720e0  GDS        +5.6    0       +7.2     n/a       0        13,242 core    make_signoff_6.rst
   anteater_ime cts 9       d5b9b77  CTS        -9.6    n/a     +3.3     n/a       n/a      n/a            anteater_ime_cts_9.rst
   anteater_ime grt 8       d5b9b77  GRT        -1.8    n/a     +5.0     0         n/a      115,285 cells  anteater_ime_cts_9.rst
   anteater_ime route 6     ccf6bf0  route      -104.3  n/a     -3.6     n/a       0        n/a            make_signoff_6.rst
   anteater_ime signoff 7   471df46  GDS        -11.8   n/a     -3.6     n/a       n/a      139,153 core   make_signoff_6.rst
   anteater_ime cts 10      a95c326  CTS        -3.6    -5.4    +3.3     n/a       n/a      114,936 cells  make_signoff_7.rst
   anteater_ime grt 9       a95c326  GRT        -42.4   -80.7   -5.0     0         n/a      n/a            make_signoff_7.rst
   anteater_ime grt 10      491be07  GRT        +0.1    0       -2.8     0         n/a      n/a            make_signoff_7.rst
   ime_slice signoff 7      491be07  GDS        +5.6    0       +7.2     n/a       0        13,242 core    make_signoff_7.rst
   anteater_ime grt 11      87d2f8a  GRT        n/a     n/a     n/a      n/a       n/a      n/a            make_signoff_7.rst
   anteater_ime route 7     491be07  route      n/a     n/a     n/a      n/a       39,765   n/a            anteater_ime_route_7.rst
   anteater_ime grt 12      3bbadfc  GRT        n/a     n/a     n/a      n/a       n/a      n/a            anteater_ime_route_7.rst
   anteater_ime place 7     3bbadfc  placement  +5.5    0       n/a      n/a       n/a      n/a            anteater_ime_route_7.rst
   anteater_ime place 8     3bbadfc  placement  -7.8    -7.8    n/a      n/a       n/a      n/a            anteater_ime_route_7.rst
   anteater_ime grt 13      3bbadfc  GRT        -36.2   n/a     -45.0    0         n/a      n/a            anteater_ime_route_7.rst
   anteater_ime route 8     76c968f  route      n/a     n/a     n/a      n/a       33,961   n/a            anteater_ime_route_7.rst
   anteater_ime route 9     76c968f  route      -65.3   n/a     +0.6     n/a       0        n/a            make_signoff_8.rst
   anteater_ime grt 14      76c968f  GRT        -1.4    n/a     +5.0     n/a       n/a      n/a            make_signoff_8.rst
   ime_slice signoff 8      76c968f  GDS        +5.6    0       +7.2     n/a       0        13,242 core    make_signoff_8.rst
   anteater_ime signoff 8   76c968f  GDS        -63.2   -1098   met      n/a       n/a      139,153 core   make_signoff_8.rst
   flat timing 3            76c968f  GDS        -96.1   -1245   -8.8     n/a       n/a      n/a            make_signoff_8.rst
   mutants 3                2d3589b  RTL        n/a     n/a     n/a      n/a       n/a      n/a            mutants_3.rst
   anteater_ime cts 11      62d69f0  CTS        n/a     n/a     n/a      n/a       n/a      n/a            make_signoff_9.rst
   anteater_ime grt 15      62d69f0  GRT        -54.2   n/a     n/a      n/a       n/a      n/a            make_signoff_9.rst
   anteater_ime place 9     7412813  placement  +0.3    0       n/a      n/a       n/a      n/a            make_signoff_9.rst
   anteater_ime cts 12      7412813  CTS        -1.5    -1.5    +3.7     n/a       n/a      n/a            make_signoff_9.rst
   anteater_ime grt 16      7412813  GRT        +0.8    0       +5.0     0         n/a      115,075 cells  make_signoff_9.rst
   anteater_ime route 10    7412813  route      -11.5   -17.1   -1.6     n/a       0        n/a            make_signoff_9.rst
   ime_slice signoff 9      7412813  GDS        +5.6    0       +7.2     n/a       0        13,242 core    make_signoff_9.rst
   anteater_ime signoff 9   7412813  GDS        -9.6    -11.5   -1.6     n/a       0        139,153 core   make_signoff_9.rst
   flat timing 4            7412813  GDS        -22.5   n/a     -12.0    n/a       n/a      n/a            make_signoff_9.rst
   view accuracy 1          f096e06  GDS        -20.9   n/a     -9.7     n/a       n/a      n/a            view_accuracy_1.rst
   anteater_ime place 10    ac314fb  placement  +2.2    0       n/a      n/a       n/a      114,519 cells  make_signoff_10.rst
   anteater_ime cts 13      ac314fb  CTS        +11.2   0       +6.7     n/a       n/a      115,073 cells  make_signoff_10.rst
   anteater_ime grt 17      ac314fb  GRT        +12.0   0       +10.0    0         n/a      115,333 cells  make_signoff_10.rst
   anteater_ime route 11    ac314fb  route      -15.5   -42.5   +3.8     n/a       0        n/a            make_signoff_10.rst
   ime_slice signoff 10     ac314fb  GDS        +5.6    0       +7.2     n/a       0        13,242 core    make_signoff_10.rst
   anteater_ime signoff 10  ac314fb  GDS        -14.1   -34.9   +3.8     n/a       not run  139,153 core   make_signoff_10.rst
   anteater_ime place 11    95055dd  placement  +2.6    0       n/a      n/a       n/a      114,527 cells  make_signoff_11.rst
   anteater_ime cts 14      ff976bc  CTS        +12.0   0       +5.2     n/a       n/a      n/a            make_signoff_11.rst
   anteater_ime cts 15      6a0ed57  CTS        n/a     n/a     n/a      n/a       n/a      n/a            make_signoff_11.rst
   anteater_ime cts 16      0d9a8b8  CTS        +11.1   0       +8.8     n/a       n/a      115,021 cells  make_signoff_11.rst
   anteater_ime grt 18      0d9a8b8  GRT        +9.9    0       +10.1    0         n/a      115,282 cells  make_signoff_11.rst
   anteater_ime route 12    0d9a8b8  route      n/a     n/a     n/a      n/a       n/a      n/a            make_signoff_11.rst
   mutants 4                41d1a15  RTL        n/a     n/a     n/a      n/a       n/a      n/a            mutants_4.rst
   ime_slice route 7        41d1a15  route      -27.3   n/a     +1.5     n/a       0        n/a            make_signoff_12.rst
   ime_slice signoff 11     41d1a15  GDS        +7.4    0       +8.0     n/a       0        13,242 core    make_signoff_12.rst
   anteater_ime place 12    41d1a15  placement  +2.6    0       n/a      n/a       n/a      114,527 cells  make_signoff_12.rst
   anteater_ime cts 17      41d1a15  CTS        +11.1   0       +8.8     n/a       n/a      115,021 cells  make_signoff_12.rst
   anteater_ime grt 19      41d1a15  GRT        +9.9    0       +10.1    0         n/a      115,282 cells  make_signoff_12.rst
   anteater_ime route 13    41d1a15  route      -7.3    -7.4    -3.5     n/a       0        n/a            make_signoff_12.rst
   anteater_ime signoff 11  41d1a15  GDS        -9.9    -12.7   -3.5     n/a       0        139,153 core   make_signoff_12.rst
   anteater_ime eco 6       41d1a15  ECO        -23.0   -47.5   +4.9     n/a       0        n/a            make_signoff_12.rst
   anteater_ime eco 7       ab2f02a  ECO        -23.4   -47.2   +5.0     n/a       0        n/a            make_signoff_12.rst
   clock arrival 2          41d1a15  GDS        n/a     n/a     n/a      n/a       n/a      n/a            clock_arrival_2.rst
   flat timing 6            41d1a15  GDS        -9.9    -12.7   -4.1     n/a       n/a      n/a            make_signoff_12.rst
   anteater_ime eco 8       fd70dbb  ECO        -7.3    -7.3    +8.0     n/a       0        n/a            anteater_ime_eco_8.rst
   ime_slice signoff 12     fd70dbb  GDS        +7.4    0       +8.0     n/a       0        13,242 core    anteater_ime_eco_8.rst
   anteater_ime signoff 12  fd70dbb  GDS        -9.3    -11.4   +8.0     n/a       0        139,153 core   anteater_ime_eco_8.rst
   flat timing 7            fd70dbb  GDS        -9.3    -11.4   +7.1     n/a       n/a      n/a            anteater_ime_eco_8.rst
   anteater_ime eco 9       78134b4  ECO        -12.3   n/a     +8.0     n/a       0        n/a            anteater_ime_eco_9.rst
   anteater_ime eco 10      3b2f376  ECO        +2.5    0       +8.0     n/a       0        n/a            anteater_ime_eco_9.rst
   anteater_ime signoff 13  3b2f376  GDS        +4.2    0       +8.0     n/a       0        139,153 core   anteater_ime_eco_9.rst
   flat timing 8            3b2f376  GDS        +4.2    0       +7.1     n/a       n/a      n/a            anteater_ime_eco_9.rst
   ime_slice release 1      8ba672c  GDS        +7.4    0       +8.0     n/a       0        13,242 core    anteater_ime_eco_9.rst
   anteater_ime release 1   8ba672c  GDS        +4.2    0       +8.0     n/a       0        139,153 core   anteater_ime_eco_9.rst
   =======================  =======  =========  ======  ======  =======  ========  =======  =============  ============================
