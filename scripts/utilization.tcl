if {[info exists ::env(UTILIZATION_DBS)]} {
    set databases $::env(UTILIZATION_DBS)
} else {
    set databases {build/qrd_lane/pnr/5_global_place.odb build/qrd_staging/pnr/5_global_place.odb}
}

puts [format "%-40s %15s %10s %10s %10s %8s %8s" database die_um core_um2 macro_um2 cells_um2 util free_util]
foreach database $databases {
    if {![file isfile $database]} {
        puts "Error: $database does not exist"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    set block [[$db getChip] getBlock]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

    set macro_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] in {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    if {$core_area <= $macro_area} {
        puts "Error: $database has no free core area"
        exit 1
    }

    # cells and macros over the core, as the outlines were derived, and cells
    # over the core left beside the macros
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set free_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    set die [$block getDieArea]
    set outline [format "%.1fx%.1f" [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
    puts [format "%-40s %15s %10.1f %10.1f %10.1f %7.1f%% %7.1f%%" $database $outline $core_area $macro_area $cell_area \
        $utilization $free_utilization]
    odb::dbDatabase_destroy $db
}
