# Layout picture, drawn by KLayout from the placed DEF

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
read_db $build/3_place.odb
write_def $build/3_place.def
