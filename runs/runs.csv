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
