# Timing libraries at the slow and fast corners

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $memory_views/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $memory_views/lib/${macro}_fast_1p32V_m55C.lib
}
