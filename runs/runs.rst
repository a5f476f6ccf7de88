Runs
====

Every run that decided something, newest last. Timing is at the slow corner
(SS) for setup and the worse of SS and FF for hold, with scan flops, clock
gates, 5% OCV and 30 ps of setup uncertainty. Flow runs use the flow's own
parasitics (placement estimates up to the clock tree, extraction after
routing). Up to ``signoff-top-1`` they timed ``scan_en`` at the core period,
which sign-off does not; from ``slice-place-3`` and ``top-place-4`` on they
read sign-off's func constraints unchanged. Sign-off runs use sign-off's
extraction and modes. Overflow is the global
router's, DRC the detailed router's violations (for sign-off runs, the
checker's markers). Area is the standard-cell area without the SRAMs.

=================== =========== ============== ========= ========== ======== ======= ===== ========== ======================
run                 level       stage          WNS (ps)  TNS (ps)   hold     over-   DRC   area (um2) record
                                                                    (ps)     flow
=================== =========== ============== ========= ========== ======== ======= ===== ========== ======================
slice-synth-1       pdi_slice   synthesis      --        --         --       --      --    5,727      slice_synth_lanes.rst
slice-place-1       pdi_slice   placed         -86.7     --         --       --      --    --         slice_place.rst
slice-place-2       pdi_slice   placed         -3.8      -12.5      -10.1    --      --    6,155      slice_place.rst
slice-cts-1         pdi_slice   clock tree     +1.3      0.0        -5.2     --      --    7,051      slice_place.rst
top-synth-1         pdi_top     synthesis      --        --         --       --      --    2,800      slice_synth_lanes.rst
top-place-1         pdi_top     placed         -22.5     --         --       --      --    --         top_place.rst
top-place-2         pdi_top     placed         +11.8     0.0        -4.9     --      --    3,570      top_place.rst
top-grt-1           pdi_top     global route   --        --         --       431k    --    3,570      top_place.rst
top-cts-1           pdi_top     clock tree     -2,653    --         -1,520   --      --    --         top_place.rst
bench-1             pdi_top     RTL bench      --        --         --       --      --    --         bench_first.rst
mutants-1           pdi_top     RTL mutants    --        --         --       --      --    --         bench_first.rst
mutants-2           pdi_top     RTL mutants    --        --         --       --      --    --         bench_first.rst
mutants-slice-1     pdi_slice   RTL mutants    --        --         --       --      --    --         bench_first.rst
coverage-1          both        RTL coverage   --        --         --       --      --    --         coverage_first.rst
coverage-2          both        RTL coverage   --        --         --       --      --    --         coverage_first.rst
slice-cts-2         pdi_slice   clock tree     +1.3      0.0        +14.8    --      --    7,051      slice_route.rst
slice-route-1       pdi_slice   routed         -15.5     -430.6     0.0      0       0     7,074      slice_route.rst
signoff-slice-1     pdi_slice   sign-off       +5.2      0.0        +5.0     --      0     7,074      slice_route.rst
signoff-slice-2     pdi_slice   sign-off       +5.2      0.0        +5.0     --      0     7,074      slice_route.rst
slice-eco-1         pdi_slice   ECO, failed    --        --         --       --      388   --         slice_route.rst
top-place-3         pdi_top     placed         -492.7    -554.7     -28.7    1,848   --    3,578      top_route.rst
top-cts-2           pdi_top     CTS, failed    --        --         -105.5   --      --    --         top_route.rst
top-cts-3           pdi_top     clock tree     -449.2    --         -15.1    4,798   --    --         top_route.rst
top-route-1         pdi_top     routed         -393.9    -31,473    -26.3    4,798   0     4,717      top_route.rst
signoff-top-1       pdi_top     sign-off       -366.3    -2,215     -26.8    --      0     4,717      top_route.rst
slice-place-3       pdi_slice   placed         -2.6      -11.2      -9.8     --      --    6,123      slice_closure.rst
slice-cts-3         pdi_slice   CTS, failed    --        --         -15.4    --      --    --         slice_closure.rst
slice-cts-4         pdi_slice   clock tree     -0.7      -1.5       +14.5    --      --    --         slice_closure.rst
slice-route-2       pdi_slice   routed         +14.6     0.0        --       0       0     7,048      slice_closure.rst
signoff-slice-3     pdi_slice   sign-off       +14.6     0.0        +9.5     --      0     7,048      slice_closure.rst
mutants-top-3       pdi_top     RTL mutants    --        --         --       --      --    --         mutants_second.rst
mutants-slice-2     pdi_slice   RTL mutants    --        --         --       --      --    --         mutants_second.rst
coverage-top-2      pdi_top     RTL coverage   --        --         --       --      --    --         mutants_second.rst
coverage-slice-2    pdi_slice   RTL coverage   --        --         --       --      --    --         mutants_second.rst
slice-eco-2         pdi_slice   ECO, stopped   --        --         --       --      1,756 --         slice_eco.rst
slice-eco-3         pdi_slice   ECO, killed    --        --         --       --      --    --         slice_eco.rst
slice-eco-4         pdi_slice   ECO, routed    +2.3      0.0        +0.1     --      0     --         slice_eco.rst
top-eco-1           pdi_top     ECO, failed    --        --         --       --      --    --         slice_eco.rst
top-eco-2           pdi_top     ECO, failed    --        --         --       --      --    --         slice_eco.rst
top-eco-3           pdi_top     ECO, failed    --        --         --       --      --    --         slice_eco.rst
top-eco-4           pdi_top     ECO, stopped   --        --         --       --      --    --         slice_eco.rst
top-place-4         pdi_top     placed         -184.1    -1,597     -1.2     --      --    5,720      top_closure.rst
top-place-5         pdi_top     placed         +34.7     0.0        -20.2    --      --    3,638      top_closure.rst
top-cts-4           pdi_top     clock tree     -50.8     --         -26.7    --      --    --         top_closure.rst
top-grt-2           pdi_top     global route   --        --         --       6,154   --    --         top_closure.rst
slice-place-4       pdi_slice   placed         --        --         --       --      --    6,239      slice_closure.rst
slice-route-3       pdi_slice   routed         +6.5      0.0        --       0       0     7,164      slice_closure.rst
signoff-slice-4     pdi_slice   sign-off       +6.4      0.0        +9.6     --      0     7,164      slice_closure.rst
top-route-2         pdi_top     route, stopped --        --         --       6,154   66    --         top_closure.rst
slice-place-5       pdi_slice   placed         -2.5      -14.8      --       --      --    6,239      slice_third.rst
slice-cts-5         pdi_slice   clock tree     +0.5      --         +14.6    --      --    --         slice_third.rst
slice-route-4       pdi_slice   routed         +13.4     0.0        --       0       0     7,271      slice_third.rst
signoff-slice-5     pdi_slice   sign-off       +13.4     0.0        +10.0    --      0     7,271      slice_third.rst
slice-cts-6         pdi_slice   clock tree     +0.4      --         +14.6    --      --    --         slice_third.rst
slice-route-5       pdi_slice   routed         +5.3      0.0        --       0       0     7,161      slice_third.rst
signoff-slice-6     pdi_slice   sign-off       +5.3      0.0        +0.7     --      0     7,161      slice_third.rst
function-top-3      pdi_top     RTL bench      --        --         --       --      --    --         top_third.rst
mutants-top-4       pdi_top     RTL mutants    --        --         --       --      --    --         top_third.rst
top-place-6         pdi_top     placed         +46.3     0.0        -12.3    --      --    3,634      top_third.rst
top-cts-5           pdi_top     clock tree     -61.6     --         -12.2    --      --    --         top_third.rst
top-grt-3           pdi_top     global route   -131.9    -1,362     --       5,566   --    --         top_third.rst
top-place-7         pdi_top     placed         -34.2     -98.9      -11.5    --      --    4,426      top_third.rst
top-cts-6           pdi_top     clock tree     -31.0     --         -12.0    --      --    --         top_third.rst
top-grt-4           pdi_top     GRT, failed    --        --         --       3,428   --    --         top_third.rst
top-place-8         pdi_top     placed         -4.0      --         -11.1    --      --    --         top_third.rst
top-cts-7           pdi_top     clock tree     +1.2      --         +13.1    --      --    --         top_third.rst
top-grt-5           pdi_top     global route   -259.4    --         --       2,855   --    --         top_third.rst
top-route-3         pdi_top     route, stopped --        --         --       2,855   8,451 --         top_third.rst
top-place-9         pdi_top     place, failed  --        --         --       --      --    --         top_third.rst
top-place-10        pdi_top     placed         +14.8     --         -14.5    --      --    --         top_third.rst
top-cts-8           pdi_top     clock tree     +0.8      --         +7.2     --      --    --         top_third.rst
top-grt-6           pdi_top     global route   -177.5    --         --       5,692   --    --         top_third.rst
top-place-11        pdi_top     placed         -21.5     --         -28.0    --      --    --         top_third.rst
top-cts-9           pdi_top     clock tree     -88.8     --         -7.3     --      --    --         top_third.rst
top-grt-7           pdi_top     global route   -201.5    --         -158.8   5,249   --    --         top_third.rst
top-place-12        pdi_top     placed         -162.3    -232.0     -28.0    --      --    --         top_third.rst
top-place-13        pdi_top     placed         -7.4      -7.4       -28.1    --      --    --         top_third.rst
top-cts-10          pdi_top     clock tree     -10.0     --         -4.6     --      --    --         top_third.rst
top-grt-9           pdi_top     global route   -404.4    --         -25.5    5,285   --    --         top_third.rst
top-route-4         pdi_top     route, stopped --        --         --       5,285   76    --         top_third.rst
top-place-14        pdi_top     placed         -4.6      --         -25.5    --      --    --         top_third.rst
top-cts-11          pdi_top     clock tree     -3.1      --         +14.5    --      --    --         top_third.rst
top-grt-10          pdi_top     global route   -240.9    --         -139.4   3,343   --    --         top_third.rst
slice-cts-7         pdi_slice   clock tree     +0.4      --         +14.6    --      --    --         slice_third.rst
slice-route-6       pdi_slice   routed         --        --         --       0       0     7,161      slice_third.rst
signoff-slice-7     pdi_slice   sign-off       -0.9      -0.9       +6.1     --      0     7,161      slice_third.rst
top-route-5         pdi_top     routed         -225.7    -34,139    --       3,343   0     --         top_third.rst
signoff-top-2       pdi_top     sign-off       -225.7    -34,140    -169.3   --      0     --         top_third.rst
function-top-4      pdi_top     RTL bench      --        --         --       --      --    --         top_fourth.rst
mutants-top-5       pdi_top     RTL mutants    --        --         --       --      --    --         top_fourth.rst
slice-route-7       pdi_slice   routed         +25.7     0.0        --       --      0     7,140      slice_fourth.rst
signoff-slice-8     pdi_slice   sign-off       +25.7     0.0        +8.0     --      0     7,140      slice_fourth.rst
top-cts-12          pdi_top     global route   -346.4    -52,022    -68.7    9,679   --    --         top_fourth.rst
top-cts-13          pdi_top     global route   -81.0     -2,305     -43.3    5,365   --    --         top_fourth.rst
top-cts-14          pdi_top     global route   -63.0     -357       -41.3    5,281   --    --         top_fourth.rst
top-cts-15          pdi_top     global route   -103.1    -5,429     -80.4    5,444   --    --         top_fourth.rst
slice-route-8       pdi_slice   routed         +20.8     0.0        --       --      0     7,138      slice_fourth.rst
signoff-slice-9     pdi_slice   sign-off       +20.8     0.0        +7.9     --      0     7,138      slice_fourth.rst
slice-eco-5         pdi_slice   ECO, stopped   --        --         --       --      --    --         slice_fourth.rst
bench-buffers       both        RTL bench      --        --         --       --      --    --         slice_fourth.rst
top-route-6         pdi_top     routed         -272.9    -287       --       5,795   1     --         top_fourth.rst
top-eco-5           pdi_top     ECO, stopped   --        --         --       --      278   --         top_fourth.rst
signoff-top-3       pdi_top     sign-off       -274.3    -289       -50.3    --      --    --         top_fourth.rst
slice-eco-6         pdi_slice   ECO, routed    +20.8     0.0        --       --      0     7,138      fifth_pass.rst
signoff-slice-10    pdi_slice   sign-off       +20.6     0.0        +3.0     --      --    7,138      fifth_pass.rst
slice-eco-7         pdi_slice   ECO, routed    +20.8     0.0        --       --      0     7,138      fifth_pass.rst
signoff-slice-11    pdi_slice   sign-off       +20.6     0.0        +3.0     --      --    7,138      fifth_pass.rst
signoff-slice-12    pdi_slice   sign-off       +20.6     0.0        +3.0     --      --    7,138      fifth_pass.rst
top-eco-6           pdi_top     ECO, stopped   --        --         --       --      455   --         fifth_pass.rst
top-route-7         pdi_top     route, stopped --        --         --       16,395  4,875 --         fifth_pass.rst
top-cts-16          pdi_top     global route   -163.1    -4,035     -83.0    9,531   --    --         fifth_pass.rst
top-route-8         pdi_top     routed         -73.2     -1,829     -37.2    6,107   0     --         fifth_pass.rst
signoff-top-lvs-8   pdi_top     LVS, macros    --        --         --       --      --    --         fifth_pass.rst
signoff-top-4       pdi_top     sign-off       -73.2     -1,829     -39.0    --      --    --         sixth_pass.rst
top-eco-7           pdi_top     ECO, stopped   --        --         --       6,590   --    --         sixth_pass.rst
top-eco-8           pdi_top     ECO, routed    -344.0    -744       -35.2    6,151   0     --         sixth_pass.rst
signoff-top-eco-8   pdi_top     sign-off, part -344.0    -744       -35.2    --      --    --         sixth_pass.rst
top-eco-9           pdi_top     ECO, routed    -182.4    -442       -41.7    7,518   0     --         sixth_pass.rst
signoff-top-5       pdi_top     sign-off       -182.4    -442       -41.7    --      --    --         sixth_pass.rst
top-grtp-1          pdi_top     global route   --        --         --       7,311   --    --         seventh_pass.rst
top-grtp-2          pdi_top     global route   --        --         --       6,983   --    --         seventh_pass.rst
top-grtp-3          pdi_top     global route   --        --         --       2,916   --    --         seventh_pass.rst
top-grtp-4          pdi_top     global route   --        --         --       749     --    --         seventh_pass.rst
top-grtp-5          pdi_top     global route   --        --         --       7,284   --    --         seventh_pass.rst
top-grtp-6          pdi_top     GR, stopped    --        --         --       --      --    --         seventh_pass.rst
top-eco-10          pdi_top     ECO, stopped   --        --         --       --      --    --         seventh_pass.rst
top-eco-11          pdi_top     ECO, routed    +2.0      0.0        --       --      0     --         seventh_pass.rst
signoff-top-6       pdi_top     sign-off       +2.0      0.0        +2.2     --      --    5,583      seventh_pass.rst
top-eco-12          pdi_top     ECO, stopped   --        --         --       --      39    --         eighth_pass.rst
top-eco-13          pdi_top     ECO, killed    --        --         --       --      10    --         eighth_pass.rst
top-eco-14          pdi_top     ECO, routed    +16.2     0.0        -12.4    --      0     --         eighth_pass.rst
signoff-top-7       pdi_top     sign-off       +16.2     0.0        -12.8    --      --    --         eighth_pass.rst
top-eco-15          pdi_top     ECO, stopped   --        --         --       --      --    --         eighth_pass.rst
top-eco-16          pdi_top     ECO, stopped   --        --         --       --      6,341 --         eighth_pass.rst
top-eco-17          pdi_top     ECO, routed    +17.0     0.0        -4.8     --      0     --         ninth_pass.rst
signoff-top-8       pdi_top     sign-off       +17.0     0.0        +4.0     --      --    5,604      ninth_pass.rst
top-eco-18          pdi_top     ECO, routed    +17.4     --         -5.5     --      0     --         tenth_pass.rst
top-clock-probe-1   pdi_top     probe          --        --         --       --      --    --         tenth_pass.rst
slice-route-9       pdi_slice   routed         +3.1      0.0        +7.3     --      0     --         tenth_pass.rst
slice-eco-8         pdi_slice   ECO, routed    +3.1      0.0        -2.1     --      0     --         tenth_pass.rst
signoff-slice-13    pdi_slice   sign-off       +3.1      0.0        -0.011   --      --    7,234      tenth_pass.rst
top-route-9         pdi_top     grt, lost      -399.1    --         --       8,781   --    --         tenth_pass.rst
slice-route-10      pdi_slice   routed         +3.1      0.0        +7.3     --      0     --         eleventh_pass.rst
slice-eco-9         pdi_slice   ECO, routed    +2.9      0.0        +6.4     --      0     --         eleventh_pass.rst
signoff-slice-14    pdi_slice   sign-off       +2.9      0.0        +7.5     --      --    7,234      eleventh_pass.rst
top-trial-1         pdi_top     global route   -285.6    --         --       10,339  --    --         eleventh_pass.rst
top-trial-2         pdi_top     placed         -178.9    --         --       --      --    --         eleventh_pass.rst
top-trial-3         pdi_top     global route   -543.4    -7,136     --       6,805   --    --         eleventh_pass.rst
top-trial-4         pdi_top     global route   -477.6    -61,227    --       8,390   --    --         eleventh_pass.rst
top-route-10        pdi_top     global route   -191.4    -1,903     -32.2    8,725   --    --         eleventh_pass.rst
top-trial-5         pdi_top     placed         -4.7      -19.4      -14.4    --      --    --         eleventh_pass.rst
top-route-10        pdi_top     routed         -225.3    -5,500     -32.9    8,725   0     --         twelfth_pass.rst
bench-2             pdi_top     RTL bench      --        --         --       --      --    --         thirteenth_pass.rst
bench-3             pdi_top     RTL bench      --        --         --       --      --    --         thirteenth_pass.rst
slice-place-11a     pdi_slice   placed         -2.4      -12.6      -9.8     --      --    6,935      thirteenth_pass.rst
top-trial-6         pdi_top     placed         +2.6      0.0        -189.9   --      --    5,725      thirteenth_pass.rst
slice-route-11      pdi_slice   routed         +14.1     0.0        --       0       0     --         thirteenth_pass.rst
slice-eco-10        pdi_slice   ECO, routed    +6.9      0.0        --       --      0     --         thirteenth_pass.rst
bench-4             pdi_top     RTL bench      --        --         --       --      --    --         thirteenth_pass.rst
function-1          both        RTL sign-off   --        --         --       --      --    --         thirteenth_pass.rst
mutants-3           both        RTL mutants    --        --         --       --      --    --         thirteenth_pass.rst
signoff-slice-15    pdi_slice   sign-off       +8.8      0.0        +9.1     --      0     7,658      thirteenth_pass.rst
signoff-slice-16    pdi_slice   sign-off       +8.8      0.0        +9.1     --      0     7,658      thirteenth_pass.rst
bench-5             pdi_top     RTL bench      --        --         --       --      --    --         fourteenth_pass.rst
slice-place-12a     pdi_slice   placed         --        --         --       --      --    --         fourteenth_pass.rst
slice-place-12b     pdi_slice   placed         --        --         --       --      --    6,349      fourteenth_pass.rst
bench-6             pdi_top     RTL bench      --        --         --       --      --    --         fourteenth_pass.rst
mutants-4           both        RTL mutants    --        --         --       --      --    --         fourteenth_pass.rst
top-trial-7         pdi_top     placed         -221.7    -7,627.6   -30.5    --      --    5,882      fourteenth_pass.rst
bench-7             pdi_top     RTL bench      --        --         --       --      --    --         fourteenth_pass.rst
top-trial-8         pdi_top     placed         -5.0      -33.5      -30.8    --      --    --         fourteenth_pass.rst
function-2          both        RTL sign-off   --        --         --       --      --    --         fourteenth_pass.rst
top-trial-9         pdi_top     placed         -3.0      -9.0       -31.1    --      --    5,817      fourteenth_pass.rst
bench-8             pdi_top     RTL bench      --        --         --       --      --    --         fourteenth_pass.rst
slice-route-12      pdi_slice   routed         +8.6      0.0        --       0       0     --         fourteenth_pass.rst
slice-eco-11        pdi_slice   ECO, routed    +3.6      0.0        --       --      0     --         fourteenth_pass.rst
own-checks-12       pdi_slice   utilization    --        --         --       --      --    --         fourteenth_pass.rst
signoff-slice-17    pdi_slice   sign-off       +3.6      0.0        +4.5     --      0     7,217      fourteenth_pass.rst
top-route-11        pdi_top     global route   -1,106.2  -103,214   --       11,072  --    --         fourteenth_pass.rst
function-3          pdi_top     RTL sign-off   --        --         --       --      --    --         fourteenth_pass.rst
mutants-5           both        RTL mutants    --        --         --       --      --    --         fourteenth_pass.rst
slice-eco-12        pdi_slice   ECO, routed    +3.6      0.0        --       --      0     --         fourteenth_pass.rst
own-checks-13       pdi_slice   utilization    --        --         --       --      --    --         fourteenth_pass.rst
signoff-slice-18    pdi_slice   sign-off       +3.6      0.0        +4.0     --      0     7,218      fourteenth_pass.rst
function-4          pdi_top     RTL sign-off   --        --         --       --      --    --         fifteenth_pass.rst
function-5          both        RTL sign-off   --        --         --       --      --    --         fifteenth_pass.rst
mutants-6           both        RTL mutants    --        --         --       --      --    --         fifteenth_pass.rst
top-route-12        pdi_top     routed         -784.8    -35,000    --       13,492  0     --         fifteenth_pass.rst
own-checks-14       pdi_top     netlist checks --        --         --       --      --    --         fifteenth_pass.rst
top-eco-20          pdi_top     ECO, routed    -808.3    -37,152    --       --      0     --         fifteenth_pass.rst
top-eco-21          pdi_top     ECO, routed    -130.6    -648       --       --      0     --         fifteenth_pass.rst
signoff-top-9       pdi_top     sign-off, part -130.6    -648       -1.7     --      --    --         sixteenth_pass.rst
top-eco-22          pdi_top     ECO, routed    -17.5     -128       --       --      1     --         sixteenth_pass.rst
top-eco-23          pdi_top     ECO, failed    --        --         --       --      --    --         sixteenth_pass.rst
top-eco-24          pdi_top     ECO, stopped   --        --         --       --      --    --         sixteenth_pass.rst
top-eco-25          pdi_top     ECO, lost      --        --         --       --      --    --         sixteenth_pass.rst
signoff-top-10      pdi_top     sign-off, lost --        --         --       --      --    --         sixteenth_pass.rst
bench-9             pdi_top     RTL bench      --        --         --       --      --    --         seventeenth_pass.rst
bench-10            pdi_top     RTL bench      --        --         --       --      --    --         seventeenth_pass.rst
function-6          pdi_top     RTL sign-off   --        --         --       --      --    --         seventeenth_pass.rst
mutants-7           both        RTL mutants    --        --         --       --      --    --         seventeenth_pass.rst
function-7          pdi_top     RTL sign-off   --        --         --       --      --    --         seventeenth_pass.rst
mutants-8           pdi_top     RTL mutants    --        --         --       --      --    --         seventeenth_pass.rst
slice-route-13      pdi_slice   routed         +8.6      0.0        --       0       0     --         seventeenth_pass.rst
slice-eco-13        pdi_slice   ECO, routed    +3.6      0.0        --       --      0     --         seventeenth_pass.rst
top-route-13        pdi_top     placed         -2.5      -4.3       -24.1    --      --    5,908      seventeenth_pass.rst
signoff-slice-19    pdi_slice   sign-off, part --        --         --       --      --    --         seventeenth_pass.rst
top-route-13        pdi_top     global route   -439.2    -37,467    --       13,472  --    --         seventeenth_pass.rst
slice-route-14      pdi_slice   routed         +8.6      0.0        --       --      0     --         eighteenth_pass.rst
slice-eco-14        pdi_slice   ECO, routed    +3.6      0.0        --       --      0     --         eighteenth_pass.rst
top-route-14        pdi_top     placed         -3.1      -8.9       -10.2    --      --    5,909      eighteenth_pass.rst
top-route-14        pdi_top     global route   -641.6    -105,794   --       13,031  --    --         eighteenth_pass.rst
signoff-slice-20    pdi_slice   sign-off       +3.6      0.0        +4.0     --      0     7,218      eighteenth_pass.rst
top-route-14        pdi_top     routed         -611.1    -104,289   --       --      0     --         eighteenth_pass.rst
own-checks-15       both        netlist checks --        --         --       --      --    --         eighteenth_pass.rst
top-eco-26          pdi_top     ECO, routed    -674.8    -32,349    --       15,976  2     --         eighteenth_pass.rst
top-eco-27          pdi_top     ECO, stopped   --        --         --       --      --    --         eighteenth_pass.rst
=================== =========== ============== ========= ========== ======== ======= ===== ========== ======================

Cell counts
-----------

========= ========================= =========== =============================
level     run                       cells       against the estimate
========= ========================= =========== =============================
pdi_slice slice-synth-1             43,987      26,000 (+69%)
pdi_slice slice-place-2 (placed)    43,742      26,000 (+68%)
pdi_top   top-synth-1               18,864      16,000 (+18%)
pdi_top   top-place-2 (placed)      23,261      16,000 (+45%)
as placed four slices and the top   198,229     120,000 (+65%)
pdi_slice slice-route-1 (routed)    54,111      26,000 (+108%)
pdi_top   top-route-1 (routed)      36,591      16,000 (+129%)
as routed four slices and the top   253,035     120,000 (+111%)
pdi_slice slice-route-3 (routed)    54,809      26,000 (+111%)
pdi_top   top-place-5 (placed)      22,899      16,000 (+43%)
========= ========================= =========== =============================

Counts leave out the SRAMs, the slices at the top, taps, end caps and fill.
The routed counts include the clock trees and the hold buffers (8,674 in the
slice, 5,411 in the top). Sign-off counts 179,906 logic cells over both levels
in the synthesized netlists (``signoff-top-1``, figure ``all_levels_cells``).

RTL freeze
----------

RTL freeze is declared at commit 8b12fc3, the last change to ``rtl/``, which
gated the slices' chain outputs with ``test_mode`` so that the routed netlists
keep ``scan_out`` at 0 in function like the RTL. Every run of this pass from
``slice-cts-2`` and ``top-cts-3`` on was made from that RTL (the slice's RTL
has not changed since ``slice-synth-1``). From here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit
message, and CI judges coverage with the bench.
