==================
Lusk-TBU run table
==================

Each row is one run that decided something, with its record. Slack is at
SS unless marked, in ps, at 1.176 ns or, for the 950 MHz grade, 1.052 ns; hold is the worst hold slack over SS and FF; area
is the standard-cell design area reported by the layout tool.

====  ==================  ==========  ======  =====  ========  ===  =====  ======  ========================
Run   Stage reached       WNS         TNS     Hold   Overflow  DRC  Area   Cells   Record
====  ==================  ==========  ======  =====  ========  ===  =====  ======  ========================
R01   synthesis           -154 (est)                                20634  84,280  r01_first_synthesis.rst
R02   placement           -65.1       -3,235                        21909          r02_placement.rst
R02b  placement (repair)  +8.8        0                             21871          r02_placement.rst
R02c  placement           +29.4       0              0              21222  73,437  r02_placement.rst
R03   bench (workload)                                                             r03_workload.rst
R04   placement           +27.6       0              0              21214  73,437  doc/flow.rst, section 12
R05   clock tree          +44.8       0       +12.0  0              21792          doc/flow.rst, section 12
R06   routing             +39.5       0       +12.0  0         0    21969          doc/flow.rst, section 12
R07   final, sign-off     +64.8       0       +10.4            0    21969          doc/flow.rst, section 12
R08   mutant draw                                                                  r08_mutants.rst
R09   whole sign-off      +64.8       0       +10.4            0    21969  73,205  r09_signoff.rst
R10   whole sign-off      +64.8       0       +10.4            0    21969  73,205  r10_signoff.rst
R11   whole sign-off      +64.8       0       +10.4            0    21969  73,205  r10_signoff.rst
R12   final (pin plan)    +32.8       0       +9.3   0         0    21990  73,205  r12_pin_plan.rst
R13   bench (bounds)                                                               r13_bounds.rst
R14a  final (bus plan)    +47.4       0       +8.5   0         0    22113  73,772  r14_layout.rst
R14   final               +26.0       0       +9.5   0         0    21987  73,772  r14_layout.rst
R15a  final (bus check)   +34.9       0       +9.7   0         0    22044  73,775  r15_layout.rst
R15   final               +30.6       0       +10.5  0         0    22044  73,775  r15_layout.rst
R16   whole sign-off      +39.3       0       +9.6             0    22044  73,756  r16_signoff.rst
R17   final               +23.4       0       +10.1  0         0    22075  73,756  r17_signoff.rst
R17   whole sign-off      +29.6       0       +10.0            0    22075  73,756  r17_signoff.rst
R18   release run         +29.6       0       +10.0            0    22075  73,756  r18_release.rst
R19   bench (survivors)                                                            r08_mutants.rst
R20   mutants (seed 2)                                                             r08_mutants.rst
R21   DRC review (14)                                                              r21_drc_review.rst
R22   bench (reset)                                                                r22_short_reset.rst
R22   whole sign-off      +29.6       0       +10.0            0    22075  73,756  r22_short_reset.rst
R23a  final (scan order)  +29.7       0       +12.5  0         0    21765  73,756  r23_hold.rst
R23f  final (hold)        +31.8       0       +5.3   0         0    21682  73,756  r23_hold.rst
R23   final               +28.7       0       +4.7   0         0    21648  73,756  r23_hold.rst
R23   whole sign-off      +35.7       0       +4.4             0    21648  73,756  r23_hold.rst
R24   release run         +35.7       0       +4.4             0    21648  73,756  r24_release.rst
R25e  ECO stage           +28.7       0       +5.0   0         0    21650  73,784  r25_eco1.rst
R25a  sign-off, tbu_eco1  +35.7       0       +4.6             0    21650  73,784  r25_eco1.rst
R25   whole sign-off, 2   +35.7       0       +4.6             0    21650  73,784  r25_eco1.rst
R26   release run, 2      +35.7       0       +4.6             0    21650  73,784  r26_release.rst
R27e  final, 950 MHz      +25.6       0       +6.3   0         0    21814  73,998  r27_grade_950.rst
R27   sign-off, tbu_950   +30.0       0       +5.4             0    21814  73,998  r27_grade_950.rst
R28   whole sign-off, 3   +30.0       0       +5.4             0    21814  73,998  r28_signoff.rst
R29   release run, 3      +30.0       0       +5.4             0    21814  73,998  r29_release.rst
R30e  final, ECO 2        +48.2       0       +6.0   0         0    21597  73,080  r30_eco2.rst
R30g  final, 950, ECO 2   +17.1       0       +6.4   0         0    21644  73,877  r30_eco2.rst
R30   whole sign-off, 2   +57.2       0       +6.3             0    21597  73,080  r30_eco2.rst
R30   sign-off, tbu_950   +42.3       0       +5.3             0    21644  73,877  r30_eco2.rst
R31   release run, 2      +57.2       0       +6.3             0    21597  73,080  r31_release.rst
====  ==================  ==========  ======  =====  ========  ===  =====  ======  ========================
