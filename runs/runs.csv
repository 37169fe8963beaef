run,level,stage,netlist_cells,wns_ps,tns_ps,hold_wns_ps,overflow,drc,core_um2,utilization_pct,slvt_pct,record
slice-place-1,afc_slice,2_2_global,37586,-174.3,-149312.0,-9.5,,,21931.1,52.57,17.4,slice-place-1.rst
slice-place-1,afc_slice,2_place,37586,-175.0,-144511.8,-9.4,,,21931.1,52.58,17.4,slice-place-1.rst
slice-place-2,afc_slice,2_place,37586,-5.5,-9.7,-9.4,,,21931.1,53.56,29.3,slice-place-1.rst
slice-place-3,afc_slice,2_place,37586,-11.7,-50.6,-3.8,,,22118.9,52.98,29.9,slice-place-1.rst
slice-place-4,afc_slice,2_place,36859,-22.6,-628.8,-4.9,3% of die over 100%,,21931.1,52.98,30.2,slice-place-1.rst
slice-place-5,afc_slice,2_place,36849,-15.3,-338.2,-7.5,,,21913.4,52.73,30.3,top-place-1.rst
top-place-1,afc,2_2_global,40261,-3998.8,-10308578.0,16.1,,,210741.9,89.30,8.1,top-place-1.rst
top-place-1,afc,2_place,40261,-989.3,-1851763.9,12.2,,,210741.9,89.53,21.4,top-place-1.rst
top-place-2,afc,2_3_legal,41612,-1325.5,-1902402.6,14.0,,,204756.9,88.65,11.2,top-place-2.rst
top-place-2,afc,2_place,41612,-630.7,-503370.2,14.9,1% of die over 100%,,204756.9,88.83,11.2,top-place-2.rst
top-place-3,afc,2_3_legal,41612,-1186.2,-1731725.0,14.5,,,206462.7,87.91,11.3,top-place-2.rst
top-place-3,afc,2_place,41612,-668.2,-558858.6,15.1,0% of die over 100%,,206462.7,87.98,6.5,top-place-2.rst
slice-place-6,afc_slice,2_place,34344,-15.8,-388.9,-6.2,,,21195.5,53.41,31.3,slice-route-1.rst
slice-route-1,afc_slice,3_3_repair,34344,-25.7,-1116.7,5.4,,,21195.5,53.74,31.5,slice-route-1.rst
slice-route-1,afc_slice,4_groute,34344,-34.5,-2157.4,7.4,0,,21195.5,53.96,31.0,slice-route-1.rst
slice-route-1,afc_slice,5_1_route,34344,-28.5,-811.2,3.1,,0,21195.5,53.96,31.0,slice-route-1.rst
slice-route-1,afc_slice,5_2_eco,34344,-28.5,-810.9,8.2,,0,21195.5,54.00,31.0,slice-route-1.rst
slice-route-2,afc_slice,3_3_repair,34344,-23.7,-1933.0,3.1,,,21195.5,53.56,31.4,slice-route-1.rst
slice-route-2,afc_slice,4_groute,34344,-18.9,-739.0,1.9,0,,21195.5,53.70,30.9,slice-route-1.rst
slice-route-2,afc_slice,5_1_route,34344,-15.0,-172.7,2.0,,,21195.5,53.70,30.9,slice-route-1.rst
slice-route-2,afc_slice,5_2_eco,34344,-14.7,-154.2,7.7,,0,21195.5,53.73,30.7,slice-route-1.rst
slice-route-3,afc_slice,3_3_repair,34344,-25.2,-1830.3,5.4,,,21195.5,53.67,30.6,slice-route-1.rst
slice-route-3,afc_slice,4_groute,34344,-27.4,-2151.5,7.8,0,,21195.5,53.80,30.3,slice-route-1.rst
slice-route-3,afc_slice,5_1_route,34344,-17.4,-558.4,5.2,,,21195.5,53.80,30.3,slice-route-1.rst
slice-route-3,afc_slice,5_2_eco,34344,-17.1,-526.3,8.4,,,21195.5,53.83,30.2,slice-route-1.rst
slice-route-4,afc_slice,2_place,35219,34.9,0.0,-7.2,,,21345.1,52.26,20.5,slice-route-1.rst
slice-route-4,afc_slice,3_3_repair,35219,26.3,0.0,5.1,,,21345.1,52.40,21.1,slice-route-1.rst
slice-route-4,afc_slice,4_groute,35219,11.4,0.0,7.6,0,,21345.1,52.49,19.9,slice-route-1.rst
slice-route-4,afc_slice,5_1_route,35219,18.7,0.0,-1.4,,,21345.1,52.49,19.9,slice-route-1.rst
slice-route-4,afc_slice,5_2_eco,35219,18.7,0.0,7.9,,,21345.1,52.56,19.8,slice-route-1.rst
slice-route-5,afc_slice,2_place,35219,35.9,0.0,-7.3,,,21345.1,52.06,21.3,slice-route-1.rst
slice-route-5,afc_slice,3_3_repair,35219,17.8,0.0,5.5,,,21345.1,52.32,18.5,slice-route-1.rst
slice-route-5,afc_slice,4_groute,35219,15.2,0.0,8.5,0,,21345.1,52.60,19.6,slice-route-1.rst
slice-route-5,afc_slice,5_2_eco,35219,25.8,0.0,8.1,,0,21345.1,52.62,19.6,slice-route-1.rst
slice-route-5,afc_slice,signoff_slack,35219,41.1,0.0,8.1,,,21345.1,52.62,19.6,slice-route-1.rst
slice-route-6,afc_slice,2_place,34495,21.8,0.0,20.3,,,21055.1,52.20,14.3,slice-route-1.rst
slice-route-6,afc_slice,3_3_repair,34495,17.2,0.0,5.5,,,21055.1,52.48,16.4,slice-route-1.rst
slice-route-6,afc_slice,4_groute,34495,4.9,0.0,6.9,0,,21055.1,52.87,13.7,slice-route-1.rst
slice-route-6,afc_slice,5_2_eco,34495,11.4,0.0,7.1,,,21055.1,52.92,13.7,slice-route-1.rst
slice-route-7,afc_slice,3_3_repair,34495,16.8,0.0,5.2,,,21055.1,52.45,15.4,slice-route-1.rst
slice-route-7,afc_slice,4_groute,34495,11.4,0.0,9.6,0,,21055.1,52.58,11.6,slice-route-1.rst
slice-route-7,afc_slice,5_1_route,34495,17.7,0.0,8.7,,0,21055.1,52.58,11.6,slice-route-1.rst
slice-route-7,afc_slice,5_2_eco,34495,3.4,0.0,9.5,,0,21055.1,52.61,11.6,slice-route-1.rst
slice-route-7,afc_slice,signoff_slack,34495,25.2,0.0,9.1,,,21055.1,52.61,11.6,slice-route-1.rst
top-place-4,afc,2_3_legal,40504,-415.6,-136088.2,14.1,,,205138.9,87.86,8.2,top-place-4.rst
top-place-4,afc,2_place,40504,-72.0,-223.9,14.6,,,205138.9,87.93,9.3,top-place-4.rst
top-place-5,afc,2_3_legal,40504,-337.7,-142106.2,13.9,,,205138.9,87.84,8.2,top-place-4.rst
top-place-5,afc,2_place,40504,-8.3,-13.4,14.8,0% of die over 100%,,205138.9,87.90,9.4,top-place-4.rst
top-place-6,afc,2_3_legal,38771,-1067.0,-1546967.2,14.2,,,204901.2,87.88,9.7,top-place-4.rst
top-place-6,afc,2_place,38771,-414.6,-826097.4,11.4,0% of die over 100%,,204901.2,87.96,18.7,top-place-4.rst
top-place-7,afc,2_3_legal,38050,-438.4,-656271.1,13.7,,,204846.3,87.89,9.8,top-place-4.rst
top-place-7,afc,2_place,38050,-265.5,-291374.9,14.3,4413 slice pins without access,,204846.3,87.99,22.3,top-place-4.rst
top-place-8,afc,2_3_legal,38680,-439.0,-332134.4,14.1,,,204983.4,87.87,9.9,top-place-4.rst
top-place-8,afc,2_place,38680,-164.7,-49900.4,14.7,0% of die over 100%,,204983.4,87.96,10.2,top-place-4.rst
top-place-9,afc,2_3_legal,38680,-448.0,-338941.1,14.1,,,204983.4,87.88,10.0,top-place-4.rst
top-place-9,afc,2_place,38680,-325.3,-217866.4,14.1,0% of die over 100%,,204983.4,87.88,10.1,top-place-4.rst
top-place-10,afc,2_place,38680,-140.1,-43893.1,14.6,0% of die over 100%,,204983.4,87.95,10.2,top-place-4.rst
top-place-11,afc,2_3_legal,39054,-384.2,-205640.9,15.4,,,205239.4,87.84,9.1,top-place-4.rst
top-place-11,afc,2_place,39054,-144.1,-40358.6,16.1,0% of die over 100%,,205239.4,87.93,9.3,top-place-4.rst
top-place-12,afc,2_3_legal,40421,-403.9,-156637.7,-9.9,,,205586.8,87.78,9.2,top-place-4.rst
top-place-12,afc,2_place,40421,35.6,0.0,-7.2,0% of die over 100%,,205586.8,87.84,10.8,top-place-4.rst
slice-route-8,afc_slice,2_place,28741,23.5,0.0,14.6,,,19931.7,52.20,12.3,slice-route-2.rst
slice-route-8,afc_slice,3_3_repair,28741,4.8,0.0,7.4,,,19931.7,53.05,16.7,slice-route-2.rst
slice-route-8,afc_slice,4_groute,28741,12.6,0.0,8.4,0,,19931.7,53.54,13.3,slice-route-2.rst
slice-route-8,afc_slice,5_1_route,28741,20.5,0.0,7.6,,0,19931.7,53.54,13.3,slice-route-2.rst
slice-route-8,afc_slice,5_2_eco,28741,7.9,0.0,8.7,,0,19931.7,53.77,13.1,slice-route-2.rst
slice-route-8,afc_slice,signoff_slack,28741,26.0,0.0,8.6,,,19931.7,53.77,13.1,slice-route-2.rst
slice-route-9,afc_slice,2_place,28741,19.8,0.0,14.3,,,19931.7,52.13,12.4,slice-route-2.rst
slice-route-9,afc_slice,3_3_repair,28741,22.1,0.0,5.2,,,19931.7,53.05,16.4,slice-route-2.rst
slice-route-9,afc_slice,4_groute,28741,18.1,0.0,9.3,0,,19931.7,53.36,15.2,slice-route-2.rst
slice-route-9,afc_slice,5_1_route,28741,24.0,0.0,7.6,,0,19931.7,53.36,15.2,slice-route-2.rst
slice-route-9,afc_slice,5_2_eco,28741,23.9,0.0,10.4,,0,19931.7,53.55,14.8,slice-route-2.rst
top-route-1,afc,3_1_cts,42732,-578.3,-342094.0,-794.9,,,196510.0,87.47,10.2,top-route-1.rst
top-route-2,afc,3_3_repair,42732,-167.5,-12816.1,1.1,,,196510.0,87.72,5.8,top-route-1.rst
top-route-3,afc,3_3_repair,42732,17.9,0.0,5.1,,,196510.0,87.71,9.2,top-route-1.rst
top-route-3,afc,4_1_groute,42732,,,,1257 gcells over capacity,,196510.0,87.71,9.2,top-route-1.rst
top-route-4,afc,5_1_route,42732,8.2,0.0,-31.8,0,0,196510.0,87.94,9.2,top-route-1.rst
top-route-5,afc,5_2_eco,42732,-15.8,-80.6,7.6,0,0,196510.0,87.98,7.7,top-route-1.rst
top-route-6,afc,5_2_eco,42732,4.7,0.0,7.2,0,0,196510.0,88.02,11.3,top-route-1.rst
top-route-6,afc,signoff_slack,42732,-1417.6,-21600.0,-118.9,,,196510.0,88.02,11.3,top-route-1.rst
top-route-7,afc,2_place,42732,53.5,0.0,-5.5,,,198331.7,86.63,9.7,top-route-1.rst
top-route-7,afc,3_3_repair,42732,8.1,0.0,5.3,,,198331.7,86.93,12.7,top-route-1.rst
top-route-7,afc,4_groute,42732,44.7,0.0,7.1,0,,198331.7,87.14,10.1,top-route-1.rst
top-route-7,afc,5_1_route,42732,37.4,0.0,5.3,,0,198331.7,87.14,10.1,top-route-1.rst
top-route-7,afc,5_2_eco,42732,37.3,0.0,5.8,,0,198331.7,87.15,10.0,top-route-1.rst
top-route-7,afc,signoff_slack,42732,-1451.5,-20890.0,1.0,,,198331.7,87.15,10.0,top-route-1.rst
slice-route-10,afc_slice,3_3_repair,28741,19.4,0.0,7.6,,,19931.7,52.99,17.0,slice-route-10.rst
slice-route-10,afc_slice,4_groute,28741,9.7,0.0,7.4,0,,19931.7,53.38,13.5,slice-route-10.rst
slice-route-10,afc_slice,5_1_route,28741,15.1,0.0,7.2,,0,19931.7,53.38,13.5,slice-route-10.rst
slice-route-10,afc_slice,5_2_eco,28741,3.1,0.0,9.3,,0,19931.7,53.64,13.3,slice-route-10.rst
slice-route-10,afc_slice,signoff_slack,28741,23.0,0.0,9.3,,,19931.7,53.64,13.3,slice-route-10.rst
top-route-8,afc,4_groute,42732,39.0,0.0,8.2,0,,198331.7,87.15,9.3,top-route-1.rst
top-route-8,afc,5_2_eco,42732,28.0,0.0,9.1,,0,198331.7,87.16,9.2,top-route-1.rst
top-route-8,afc,signoff_slack,42732,-1397.0,-20950.0,-2.0,,,198331.7,87.16,9.2,top-route-1.rst
top-route-9,afc,3_3_repair,42732,6.6,0.0,5.5,,,198331.7,86.93,9.8,top-route-1.rst
top-route-9,afc,4_groute,42732,45.0,0.0,7.5,0,,198331.7,87.17,8.5,top-route-1.rst
top-route-9,afc,5_1_route,42732,33.2,0.0,4.7,,0,198331.7,87.17,8.5,top-route-1.rst
top-route-9,afc,5_2_eco,42732,33.2,0.0,5.0,,0,198331.7,87.17,8.5,top-route-1.rst
top-route-9,afc,signoff_slack,42732,-1459.5,-20900.0,7.6,,,198331.7,87.17,8.5,top-route-1.rst
top-route-10,afc,5_2_eco,42573,22.1,0.0,4.9,,0,198322.7,87.19,11.0,top-route-1.rst
top-route-10,afc,signoff_slack,42573,-548.9,-548.9,,,,198322.7,87.19,11.0,top-route-1.rst
top-route-11,afc,5_2_eco,42573,17.1,0.0,8.3,,0,198322.7,87.23,10.2,top-route-1.rst
top-route-11,afc,signoff_slack,42573,-837.7,-867.2,8.1,,,198322.7,87.23,10.2,top-route-1.rst
top-route-12,afc,5_2_eco,42573,20.3,0.0,7.2,,0,198322.7,87.40,13.3,top-route-1.rst
top-route-12,afc,signoff_slack,42573,-5.0,-9.4,-33.6,,,198322.7,87.40,13.3,top-route-1.rst
top-route-13,afc,2_place,42573,37.3,0.0,-8.7,,,198322.7,86.63,8.8,top-route-1.rst
top-route-13,afc,4_groute,42573,22.5,0.0,7.1,0,,198322.7,87.39,13.3,top-route-1.rst
top-route-13,afc,5_2_eco,42573,24.9,0.0,5.0,,0,198322.7,87.41,13.0,top-route-1.rst
top-route-13,afc,signoff_slack,42573,-4.1,-7.5,7.1,,,198322.7,87.41,13.0,top-route-1.rst
top-route-14,afc,2_place,42813,73.3,0.0,-5.4,,,198304.7,86.64,12.3,top-route-14.rst
top-route-14,afc,3_3_repair,42813,4.3,0.0,5.0,,,198304.7,86.97,11.3,top-route-14.rst
top-route-14,afc,4_groute,42813,28.4,0.0,6.8,0,,198304.7,87.25,9.8,top-route-14.rst
top-route-14,afc,5_2_eco,42813,22.4,0.0,8.9,,0,198304.7,87.29,9.7,top-route-14.rst
top-route-14,afc,signoff_slack,42813,5.6,0.0,8.6,,,198304.7,87.29,9.7,top-signoff-2.rst
top-route-15,afc,5_2_eco,42813,22.4,0.0,8.9,,0,198304.7,87.29,9.7,top-route-15.rst
release-1.0,afc_slice,signoff_slack,28741,23.0,0.0,9.3,,0,19931.7,53.64,13.3,release-1.0.rst
release-1.0,afc,signoff_slack,42813,5.6,0.0,8.6,,0,198304.7,87.29,9.7,release-1.0.rst
release-1.1,afc_slice,signoff_slack,28741,23.0,0.0,9.3,,0,19931.7,53.64,13.3,release-1.1.rst
release-1.1,afc,signoff_slack,42813,5.6,0.0,8.6,,0,198304.7,87.29,9.7,release-1.1.rst
slice-route-12,afc_slice,4_groute,27487,11.9,0.0,5.3,0,,19685.1,52.95,17.2,slice-route-12.rst
slice-route-12,afc_slice,5_2_eco,27487,3.4,0.0,4.6,,0,19685.1,53.02,9.1,slice-route-12.rst
top-route-16,afc,4_groute,37545,59.0,0.0,5.6,0,,195276.3,87.16,13.5,top-route-16.rst
top-route-16,afc,5_2_eco,37545,26.5,0.0,5.2,,0,195276.3,87.16,8.5,top-route-16.rst
top-route-17,afc,4_groute,37545,54.5,0.0,5.3,0,,195276.3,87.15,13.1,top-route-17.rst
top-route-17,afc,5_2_eco,37545,18.9,0.0,5.2,,0,195276.3,87.15,8.7,top-route-17.rst
release-1.2,afc_slice,signoff_slack,27487,19.8,0.0,1.0,,0,19685.1,53.02,9.1,release-1.2.rst
release-1.2,afc,signoff_slack,37545,28.8,0.0,2.4,,0,195276.3,87.15,8.7,release-1.2.rst
eco-1,afc_slice,7_eco,27487,6.7,0.0,6.1,,0,19685.1,53.27,9.0,eco-1.rst
eco-1,afc_slice,6_final,27487,3.4,0.0,6.2,,0,19685.1,53.27,9.0,eco-1.rst
eco-1,afc,6_final,37320,-27.3,-85.6,4.3,,0,195276.3,87.21,8.6,eco-1.rst
eco-2,afc,7_eco,37320,28.3,0.0,6.2,,0,195276.3,87.21,8.6,eco-1.rst
eco-2,afc,6_final,37320,18.6,0.0,6.5,,0,195276.3,87.21,8.6,eco-1.rst
release-1.3,afc_slice,signoff_slack,27487,19.7,0.0,6.1,,0,19685.1,53.27,9.0,release-1.3.rst
release-1.3,afc,signoff_slack,37320,28.9,0.0,5.9,,0,195276.3,87.21,8.6,release-1.3.rst
slice-route-13,afc_slice,2_place,27227,22.4,0.0,14.6,,,19574.9,52.35,15.3,release-1.4.rst
slice-route-13,afc_slice,4_groute,27227,9.6,0.0,5.0,0,,19574.9,53.02,17.8,release-1.4.rst
slice-route-13,afc_slice,5_2_eco,27227,12.9,0.0,4.9,,0,19574.9,53.04,11.8,release-1.4.rst
slice-route-13,afc_slice,7_eco,27227,18.8,0.0,6.1,,0,19574.9,53.27,11.7,release-1.4.rst
slice-route-13,afc_slice,signoff_slack,27227,24.4,0.0,6.0,,0,19574.9,53.27,11.7,release-1.4.rst
top-route-18,afc,2_place,37764,27.9,0.0,-5.6,,,194380.9,86.64,10.5,release-1.4.rst
top-route-18,afc,4_groute,37764,47.0,0.0,5.2,0,,194380.9,87.16,12.9,release-1.4.rst
top-route-18,afc,5_2_eco,37764,12.9,0.0,5.0,,0,194380.9,87.17,8.2,release-1.4.rst
spares-1,afc,7_eco,37764,18.5,0.0,6.1,,0,194380.9,87.22,8.1,release-1.4.rst
spares-2,afc,7_eco,37764,18.5,0.0,6.4,,0,194380.9,87.23,8.0,release-1.4.rst
