run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
20261223-book_lane-place-1,book_lane,place,-9.9,-104.9,,,,17480,bce93f1
20261223-dispatch_reorder-place-1,dispatch_reorder,place,-52.3,-270.4,,,,8282,bce93f1
20261223-ledger_top-place-1,ledger_top,place,-129.5,-950.4,,,,144160,9490170
20261223-dispatch_reorder-place-2,dispatch_reorder,place,-54.2,-232.2,,,,8059,7824994
20261223-dispatch_reorder-place-3,dispatch_reorder,place,58.4,0.0,1.1,,,8015,9555207
20261223-book_lane-place-2,book_lane,place,6.4,0.0,20.3,,,17474,9555207
20261223-ledger_top-place-2,ledger_top,place,45.3,0.0,2.4,,,144146,2080960
20261223-dispatch_reorder-groute-1,dispatch_reorder,global_route,,,,0,,8015,4f060f4
20261223-book_lane-groute-1,book_lane,global_route,,,,15,,17474,4f060f4
20261223-ledger_top-groute-1,ledger_top,global_route,,,,43983,,144146,4f060f4
20261223-ledger_top-groute-2,ledger_top,global_route,,,,2145,,144146,4f060f4
20261223-dispatch_reorder-place-4,dispatch_reorder,place,-114.6,-402.7,1.0,,,8011,e28b135
20261223-dispatch_reorder-place-5,dispatch_reorder,place,58.0,0.0,1.0,,,8042,9b339ed
20261223-book_lane-place-3,book_lane,place,25.1,0.0,20.2,,,17460,9b339ed
20261223-ledger_top-place-3,ledger_top,place,142.9,0.0,2.2,,,144112,9b339ed
20261223-dispatch_reorder-groute-2,dispatch_reorder,global_route,,,,0,,8042,9b339ed
20261223-book_lane-groute-2,book_lane,global_route,,,,17,,17460,9b339ed
20261223-ledger_top-groute-3,ledger_top,global_route,,,,42860,,144112,9b339ed
20261223-book_lane-route-1,book_lane,final,8.8,0.0,,1001,0,17611,6e4cf50
20261223-book_lane-route-2,book_lane,final,8.1,0.0,,34,0,17675,72a42ed
20261223-book_lane-route-3,book_lane,final,27.2,0.0,7.2,40,0,17639,72a42ed
20261223-dispatch_reorder-route-1,dispatch_reorder,final,42.9,0.0,,2,0,8207,28bcd94
20261223-dispatch_reorder-route-2,dispatch_reorder,final,59.0,0.0,,2,0,8655,f23e59e
20261223-ledger_top-cts-1,ledger_top,cts,45.4,0.0,-14.5,,,144124,21bce2d
20261223-ledger_top-cts-2,ledger_top,cts,45.7,0.0,-14.6,,,144124,21bce2d
20261223-ledger_top-cts-4,ledger_top,global_route,34.5,0.0,1.7,44099,,144124,21bce2d
20261223-ledger_top-groute-4,ledger_top,global_route,6.1,0.0,,50908,,,none
20261223-ledger_top-groute-5,ledger_top,global_route,78.1,0.0,,49892,,,none
20261223-ledger_top-groute-6,ledger_top,global_route,106.8,0.0,,15409,,,none
20261223-ledger_top-groute-7,ledger_top,global_route,104.3,0.0,,735,,,none
20261223-ledger_top-groute-8,ledger_top,global_route,76.7,0.0,,19,,,none
20261223-ledger_top-groute-9,ledger_top,global_route,123.6,0.0,,3,,,none
20261223-ledger_top-groute-10,ledger_top,global_route,115.4,0.0,,0,,,none
20261223-ledger_top-groute-11,ledger_top,global_route,63.1,0.0,,3,,,3e6730a
20261223-ledger_top-groute-12,ledger_top,global_route,63.6,0.0,,1,,144152,cb30483
20261223-ledger_top-groute-13,ledger_top,global_route,53.3,0.0,-12.5,2,,,none
20261223-ledger_top-groute-14,ledger_top,global_route,93.4,0.0,,0,,144152,c90afa6
20261223-ledger_top-groute-15,ledger_top,global_route,54.1,0.0,-5.8,0,,,c90afa6
20261224-dispatch_reorder-eco-2,dispatch_reorder,eco,67.1,0.0,18.4,,0,8683,066674a
20261224-book_lane-signoff-1,book_lane,signoff,24.3,0.0,3.3,,0,17631,ba3ddcc
20261224-dispatch_reorder-signoff-1,dispatch_reorder,signoff,67.5,0.0,18.2,,0,8682,ba3ddcc
20261224-ledger_top-groute-16,ledger_top,global_route,,,,44677,,144119,ba3ddcc
20261224-ledger_top-route-1,ledger_top,final,52.0,0.0,2.7,3,0,144161,a0d0cd8
20261224-ledger_top-eco-1,ledger_top,eco,52.0,0.0,2.9,3,0,144162,3155de0
20261224-ledger_top-eco-2,ledger_top,eco,47.2,0.0,-1.2,3,0,144162,none
20261224-ledger_top-eco-3,ledger_top,eco,27.7,0.0,4.5,1,0,144162,30615b9
20261224-ledger_top-close-1,ledger_top,route,,,,9,125,,none
20261224-ledger_top-close-2,ledger_top,eco,-27.2,-2915.0,-3.2,3,0,,none
20261224-ledger_top-close-3,ledger_top,eco,2.2,0.0,12.3,1,0,144309,3109fe2
20261224-book_lane-signoff-3,book_lane,signoff,24.3,0.0,3.3,,0,17631,1628bfb
20261224-dispatch_reorder-signoff-3,dispatch_reorder,signoff,67.1,0.0,18.4,,0,8683,0bd9169
20261224-ledger_top-grid-1,ledger_top,eco,5.6,0.0,-0.2,3,0,,1628bfb
20261224-ledger_top-grid-2,ledger_top,eco,1.8,0.0,-1.1,3,0,,6ae061c
20261224-ledger_top-signoff-2,ledger_top,signoff,1.8,0.0,8.6,3,0,144335,d1e42eb
20261224-ledger_top-signoff-3,ledger_top,signoff,1.8,0.0,8.6,3,0,144335,c3059f7
20261224-dispatch_reorder-decoder-hold-1,dispatch_reorder,eco,72.4,0.0,7.8,1,0,8665,c43b5f5
20261224-ledger_top-decoder-hold-1,ledger_top,eco,26.5,0.0,-0.5,1,0,144343,none
20261224-ledger_top-decoder-hold-2,ledger_top,eco,24.4,0.0,9.1,1,0,144341,c43b5f5
20261224-size-1,book_lane,place,,,,,,,e67577b
20261224-size-1,dispatch_reorder,place,,,,,,,e67577b
20261224-size-1,ledger_top,place,,,,,,,e67577b
20261224-size-2,book_lane,place,,,,,,16296,229faa7
20261224-size-2,dispatch_reorder,place,,,,,,7619,229faa7
20261224-size-2,ledger_top,place,,,,,,,229faa7
20261224-outline-1,book_lane,final,4.7,0.0,10.2,,0,,f16371d
20261224-outline-1,dispatch_reorder,final,30.5,0.0,14.7,,0,,f16371d
20261224-outline-1,ledger_top,route,,,,,37,,f16371d
20261224-outline-2,ledger_top,route,,,,,46,,f16371d
20261224-outline-3,dispatch_reorder,final,42.9,0.0,9.5,,0,,241d826
20261224-outline-3,ledger_top,final,3.7,0.0,10.5,,0,,241d826
20261224-clean-1,book_lane,signoff,13.0,0.0,9.0,,0,30976,0f63b6f
20261224-clean-1,dispatch_reorder,signoff,52.0,0.0,14.0,,0,15023,0f63b6f
20261224-clean-1,ledger_top,signoff,19.0,0.0,10.0,,0,164414,0f63b6f
20261224-clean-2,book_lane,signoff,20.0,0.0,10.2,,0,30976,f8259e9
20261224-clean-2,dispatch_reorder,signoff,54.3,0.0,8.4,,0,15023,f8259e9
20261224-clean-2,ledger_top,signoff,15.3,0.0,9.8,,0,164414,f8259e9
20261224-clean-3,book_lane,signoff,29.0,0.0,4.9,,0,30976,da6e15b
20261224-clean-3,dispatch_reorder,signoff,38.7,0.0,3.9,,0,15023,da6e15b
20261224-clean-3,ledger_top,signoff,24.8,0.0,8.2,,0,164414,da6e15b
20261224-release-1.0,book_lane,signoff,29.0,0.0,4.9,,0,30976,06afcde
20261224-release-1.0,dispatch_reorder,signoff,38.7,0.0,3.9,,0,15023,06afcde
20261224-release-1.0,ledger_top,signoff,24.8,0.0,8.2,,0,164414,06afcde
20261224-drc-seed2,ledger_top,drc,,,,,0,164414,da6e15b
20261224-drc-seed3,ledger_top,drc,,,,,0,164414,da6e15b
20261224-drc-seed2,book_lane,drc,,,,,0,30976,da6e15b
20261224-drc-seed2,dispatch_reorder,drc,,,,,0,15023,da6e15b
20261224-abstract-timing,ledger_top,views,24.8,,8.2,,,164414,06afcde
20261224-mutants-1,book_lane,bench,,,,,,,0b662d6
20261224-mutants-1,dispatch_reorder,bench,,,,,,,0b662d6
20261224-mutants-1,ledger_top,bench,,,,,,,0b662d6
20261224-mutants-2,dispatch_reorder,bench,,,,,,,de17291
20261224-mutants-2,ledger_top,bench,,,,,,,de17291
20261224-baseline-full-rate,book_lane,signoff,,,,,,,06afcde
20261224-baseline-full-rate,dispatch_reorder,signoff,,,,,,,06afcde
20261224-baseline-full-rate,ledger_top,signoff,,,,,,,06afcde
20261224-gates-trial-1,book_lane,final,23.8,0.0,9.4,,0,,none
20261224-gates-trial-1,dispatch_reorder,final,32.8,0.0,19.0,,0,,none
20261224-gates-trial-2,book_lane,final,35.4,0.0,16.0,,0,,none
20261224-gates-trial-2,dispatch_reorder,final,76.2,0.0,15.8,,0,,none
20261224-gates-trial-3,book_lane,final,38.7,0.0,11.9,,0,,none
20261224-gates-trial-3,dispatch_reorder,final,72.3,0.0,9.3,,0,,none
20261224-gates-trial-3,ledger_top,final,42.3,0.0,12.3,,0,,none
20261225-clean-4,book_lane,signoff,35.0,0.0,11.2,,0,30976,6792639
20261225-clean-4,dispatch_reorder,signoff,59.2,0.0,14.9,,0,15023,6792639
20261225-clean-4,ledger_top,signoff,33.3,0.0,6.7,,0,164414,6792639
20261225-clean-4-top-eco,ledger_top,signoff,33.3,0.0,8.8,,0,164414,0481de6
20261225-release-1.1,book_lane,signoff,35.0,0.0,11.2,,0,30976,712fee4
20261225-release-1.1,dispatch_reorder,signoff,59.2,0.0,14.9,,0,15023,712fee4
20261225-release-1.1,ledger_top,signoff,33.3,0.0,8.8,,0,164414,712fee4
20261225-metal-eco,book_lane,metal_eco,35.8,0.0,15.8,,0,30976,62dd344
20261225-release-1.2,book_lane,signoff,35.8,0.0,15.8,,0,30976,e3db06d
20261225-release-1.2,dispatch_reorder,signoff,68.6,0.0,21.9,,0,15023,e3db06d
20261225-release-1.2,ledger_top,signoff,24.4,0.0,13.4,,0,164414,e3db06d
20261225-first1074,book_lane,signoff-timing,-46.9,,15.8,,,30976,e66e774
20261225-first1074,dispatch_reorder,signoff-timing,-24.5,,21.9,,,15023,e66e774
20261225-first1074,ledger_top,signoff-timing,-68.7,,13.4,,,164414,e66e774
20261225-g1074-a,book_lane,signoff-timing,24.1,0.0,15.9,,,30976,e66e774
20261225-g1074-a,dispatch_reorder,signoff-timing,64.3,0.0,16.1,,,15023,e66e774
20261225-g1074-a,ledger_top,global_route,,,,15671,,164414,e66e774
20261225-g1074-b,book_lane,signoff-timing,22.5,0.0,16.0,,,30976,89cd5a7
20261225-g1074-b,dispatch_reorder,signoff-timing,62.7,0.0,18.6,,,15023,89cd5a7
20261225-g1074-b,ledger_top,global_route,,,,17539,,164414,89cd5a7
20261225-g1074-c,ledger_top,global_route,,,,16259,,164414,89cd5a7
20261225-g1074-d,ledger_top,global_route,,,,15997,,164414,89cd5a7
20261225-g1074-f,ledger_top,signoff-timing,23.8,0.0,12.1,0,,164414,39863fc
20261225-g1074-g,book_lane,signoff-timing,29.9,0.0,16.1,,,30976,1267ccd
20261225-g1074-g,dispatch_reorder,signoff-timing,62.5,0.0,17.2,,,15023,1267ccd
20261225-g1074-g,ledger_top,signoff-timing,16.7,0.0,11.6,0,,164414,1267ccd
20261225-clean-6,book_lane,signoff,35.8,0.0,15.8,,0,30976,272fac9
20261225-clean-6,dispatch_reorder,signoff,68.6,0.0,21.9,,0,15023,272fac9
20261225-clean-6,ledger_top,signoff,24.4,0.0,13.4,,0,164414,272fac9
20261225-clean-7,book_lane,signoff,29.9,0.0,16.1,,0,30976,aba43bd
20261225-clean-7,dispatch_reorder,signoff,62.5,0.0,17.2,,0,15023,aba43bd
20261225-clean-7,ledger_top,signoff,16.7,0.0,11.6,,0,164414,aba43bd
20261225-release-1.3,book_lane,signoff,35.8,0.0,15.8,,0,30976,c9a2627
20261225-release-1.3,dispatch_reorder,signoff,68.6,0.0,21.9,,0,15023,c9a2627
20261225-release-1.3,ledger_top,signoff,24.4,0.0,13.4,,0,164414,c9a2627
20261225-release-1.3,book_lane_1074,signoff,29.9,0.0,16.1,,0,30976,c9a2627
20261225-release-1.3,dispatch_reorder_1074,signoff,62.5,0.0,17.2,,0,15023,c9a2627
20261225-release-1.3,ledger_top_1074,signoff,16.7,0.0,11.6,,0,164414,c9a2627
20261225-levels4-a,book_lane_levels4,signoff,28.6,0.0,14.9,,0,32051,18af11d
20261225-levels4-a,dispatch_reorder_levels4,signoff,68.3,0.0,20.3,,0,15528,18af11d
20261225-levels4-tree-1,book_lane_levels4,route,28.1,0.0,15.2,,,32051,dab101d
20261225-levels4-tree-5,book_lane_levels4,route,29.1,0.0,14.9,,,32051,dab101d
20261225-levels4-tree-6,book_lane_levels4,route,31.4,0.0,15.5,,,32051,dab101d
20261225-whole-8a,ledger_top,signoff,34.1,0.0,14.7,,,164414,dab101d
20261225-whole-9a,ledger_top_1074,signoff,23.1,0.0,6.1,,,164414,dab101d
20261225-whole-10a,ledger_top_levels4,signoff,25.5,0.0,13.3,,,167085,8fb2338
20261225-clean-8,book_lane,signoff,35.6,0.0,15.4,,0,30976,5192a1b
20261225-clean-8,dispatch_reorder,signoff,68.6,0.0,21.9,,0,15023,5192a1b
20261225-clean-8,ledger_top,signoff,34.1,0.0,14.7,,,164414,5192a1b
20261225-clean-9,book_lane_1074,signoff,34.1,0.0,15.1,,0,30976,5192a1b
20261225-clean-9,dispatch_reorder_1074,signoff,62.5,0.0,17.2,,0,15023,5192a1b
20261225-clean-9,ledger_top_1074,signoff,22.6,0.0,12.3,,,164414,5192a1b
20261225-clean-10,book_lane_levels4,signoff,29.1,0.0,14.9,,0,32051,5192a1b
20261225-clean-10,dispatch_reorder_levels4,signoff,68.3,0.0,20.3,,0,15528,5192a1b
20261225-clean-10,ledger_top_levels4,signoff,25.1,0.0,13.3,,,167085,5192a1b
20261225-release-1.4,book_lane,signoff,35.6,0.0,15.4,,0,30976,61cf214
20261225-release-1.4,dispatch_reorder,signoff,68.6,0.0,21.9,,0,15023,61cf214
20261225-release-1.4,ledger_top,signoff,34.1,0.0,14.7,,0,164414,61cf214
20261225-release-1.4,book_lane_1074,signoff,34.1,0.0,15.1,,0,30976,61cf214
20261225-release-1.4,dispatch_reorder_1074,signoff,62.5,0.0,17.2,,0,15023,61cf214
20261225-release-1.4,ledger_top_1074,signoff,22.6,0.0,12.3,,0,164414,61cf214
20261225-release-1.4,book_lane_levels4,signoff,29.1,0.0,14.9,,0,32051,61cf214
20261225-release-1.4,dispatch_reorder_levels4,signoff,68.3,0.0,20.3,,0,15528,61cf214
20261225-release-1.4,ledger_top_levels4,signoff,25.1,0.0,13.3,,0,167085,61cf214
20261225-release-1.5-integration,book_lane_dropped,signoff,35.6,0.0,15.4,,0,30976,036651e
20261225-release-1.5-integration,ledger_top_dropped,signoff,34.1,0.0,14.7,,0,164414,036651e
20261225-dropped-eco-a,book_lane,metal_eco,-83.9,-219.9,14.5,,,30976,6b15f94
20261225-dropped-eco-b,book_lane,metal_eco,1.9,0.0,14.5,,,30976,6b15f94
20261225-dropped-eco-c,book_lane,metal_eco,-103.7,-249.4,14.5,,,30976,6b15f94
20261225-dropped-eco-d,book_lane,metal_eco,35.3,0.0,14.5,,,30976,4fe28c8
20261225-dropped-eco-e,book_lane,metal_eco,35.3,0.0,14.5,,,30976,2ac964c
20261225-release-1.5,book_lane,signoff,35.6,0.0,15.4,,0,30976,45eb213
20261225-release-1.5,dispatch_reorder,signoff,68.6,0.0,21.9,,0,15023,45eb213
20261225-release-1.5,ledger_top,signoff,34.1,0.0,14.7,,0,164414,45eb213
20261225-release-1.5,book_lane_dropped,signoff,35.5,0.0,15.4,,0,30976,54c8355
20261225-release-1.5,ledger_top_dropped,signoff,34.1,0.0,14.7,,0,164414,54c8355
20261226-dev-dr,dispatch_reorder,signoff-timing,68.1,0.0,15.2,,,15023,8842867
20261226-dev-dr,dispatch_reorder_1074,signoff-timing,64.7,0.0,18.6,,,15023,8842867
20261226-dev-dr,dispatch_reorder_levels4,signoff-timing,66.7,0.0,20.7,,,15528,8842867
20261226-clean-12,book_lane,signoff,35.6,0.0,15.4,,0,30976,c09af32
20261226-clean-12,book_lane_dropped,signoff,35.5,0.0,15.4,,0,30976,c09af32
20261226-clean-12,dispatch_reorder,signoff,68.1,0.0,15.2,,0,15023,c09af32
20261226-clean-12,ledger_top_dropped,signoff,,,7.0,,0,164414,c09af32
20261226-dev-top,ledger_top,signoff-slack,23.3,0.0,11.5,,,164414,9575438
20261226-dev-top,ledger_top_1074,signoff-slack,7.7,0.0,13.3,,,164414,9575438
20261226-dev-top,ledger_top_levels4,signoff-slack,19.9,0.0,12.2,,,167085,9575438
20261226-dev-top-e2,ledger_top_1074,signoff-slack,7.5,0.0,13.2,,,164414,9575438 (trial edit: routed hold round on the DR paths at 18 ps)
20261226-dev-top-e3,ledger_top_1074,signoff-slack,21.2,0.0,13.5,,,164414,cdcb85d
20261226-clean-13,book_lane,signoff,35.6,0.0,15.4,,0,30976,9575438
20261226-clean-13,book_lane_dropped,signoff,35.5,0.0,15.4,,0,30976,9575438
20261226-clean-13,dispatch_reorder,signoff,68.1,0.0,15.2,,0,15023,9575438
20261226-clean-13,ledger_top,signoff,23.3,0.0,11.5,,0,164414,9575438
20261226-clean-13,ledger_top_dropped,signoff,23.3,0.0,11.5,,0,164414,9575438
20261226-clean-14,book_lane_1074,signoff,34.1,0.0,15.1,,0,30976,235e7b8
20261226-clean-14,dispatch_reorder_1074,signoff,64.7,0.0,18.6,,0,15023,235e7b8
20261226-clean-13-top,ledger_top,signoff,23.9,0.0,11.6,,0,164414,46f89c5
20261226-clean-13-top,ledger_top_dropped,signoff,23.9,0.0,11.6,,0,164414,46f89c5
20261226-clean-14,ledger_top_1074,signoff,19.2,0.0,13.4,,0,164414,46f89c5
20261226-clean-20,book_lane_levels4,signoff,29.1,0.0,14.9,,0,32051,e530de6
20261226-clean-20,dispatch_reorder_levels4,signoff,66.7,0.0,20.7,,0,15528,e530de6
20261226-clean-20,ledger_top_levels4,signoff,19.6,0.0,12.3,,0,167085,e530de6
20261227-agent-counters,ledger_top,bench,,,,,,,b45b261
20261227-agent-counters,ledger_top_1074,bench,,,,,,,b45b261
20261227-agent-counters,ledger_top_levels4,bench,,,,,,,b45b261
