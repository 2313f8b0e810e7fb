run,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
gemv_band_straps,rcu_gemv,pdn (failed),,,,,,,gemv_band_straps.rst
gemv_place_kit_lef,rcu_gemv,place,0.728,0.000,-0.628,,,187711,gemv_kit_lef.rst
gemv_place_port_buffers,rcu_gemv,place,0.646,0.000,-0.548,,,,gemv_place_first.rst
gemv_place_first,rcu_gemv,place,0.645,0.000,-0.544,,,187756,gemv_place_first.rst
gemv_flow_checks,rcu_gemv,floorplan pdn equiv (failed as intended),,,,,,,gemv_flow_checks.rst
