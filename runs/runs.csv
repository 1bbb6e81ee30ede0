run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
2026-12-21-slice-1,mre_slice,placement,42.0,0.0,,,,1217.3,partition-placement.rst
2026-12-21-slice-2,mre_slice,placement,28.5,0.0,-7.4,,,1453.6,partition-placement.rst
2026-12-21-slice-3,mre_slice,placement,8.6,0.0,,,,1453.6,partition-placement.rst
2026-12-21-lookup-1,mre_lookup,placement,-72.0,,,,,,partition-placement.rst
2026-12-21-lookup-2,mre_lookup,placement,8.7,0.0,-8.8,,,,partition-placement.rst
2026-12-21-lookup-3,mre_lookup,placement,39.6,0.0,,,,1221.9,partition-placement.rst
2026-12-21-lookup-4,mre_lookup,placement,2.4,0.0,,,,1221.9,partition-placement.rst
2026-12-21-top-1,mre_top,placement,-227.9,-4906.5,,,,,top-placement.rst
2026-12-21-top-2,mre_top,placement,-14.0,-25.1,,,,,top-placement.rst
2026-12-21-top-3,mre_top,placement,105.6,0.0,45.0,,,2270.0,top-placement.rst
