run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,placed_cells,cell_area_um2,note
trial-8,tru_slice,4072666,place,-34.5,-68.9,not run,not run,not run,19634,5047.4,CONTEXTS 8; first full-size placement
trial-8,tru_filter,4072666,place,-207.6,-476.5,not run,not run,not run,29424,5144.5,CONTEXTS 8
trial-6,tru_slice,6bfa7a2,place,-5.6,-5.6,not run,not run,not run,17196,4689.8,CONTEXTS 6
trial-6,tru_filter,6bfa7a2,place,-157.1,-482.4,not run,not run,not run,28128,4961.8,CONTEXTS 6; sts_run input path
trial-6,tru,6bfa7a2,place,-243.9,-15794.7,not run,not run,not run,23614,48753.0,CONTEXTS 6; TOTAL read sum path; area is the whole core with the five partitions
trial-6b,tru,8125fe2,place,-168.9,-18875.4,not run,not run,not run,23275,48757.0,TOTAL read sum split; next path in the top logic
