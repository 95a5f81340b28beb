set platform $::env(PLATFORM_DIR)

foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
        read_liberty $lib
    }
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}
set_dont_use $dont_use
