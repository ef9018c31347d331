# Provisional abstract of ess_partition for the top's floorplan, used until the partition flow writes its own.
# tclsh flow/top/provisional_partition.tcl OUT_DIR

set out [lindex $argv 0]
file mkdir $out

# Outline: the planned core of 110 x 118 um in whole sites and rows, with a margin of four rows
set margin 1.08
set die_width  [expr {ceil(110.0 / 0.054) * 0.054 + 2 * $margin}]
set die_height [expr {ceil(118.0 / 0.27) * 0.27 + 2 * $margin}]

# Ports in edge order, south to north
set ports {
    table_read_data   output 64
    table_read_valid  output 1
    table_write_data  input  64
    table_address     input  10
    table_read        input  1
    table_write       input  1
    status_idle       output 1
    scan_out          output 4
    scan_in           input  4
    scan_en           input  1
    test_mode         input  1
    clk_core          input  1
    rst_core_n        input  1
    result_hold       input  1
    credit_return     output 1
    dispatch_valid    input  1
    dispatch_index    input  48
    result_valid      output 1
    result_data       output 64
}

set bits {}
foreach {name direction width} $ports {
    if {$width == 1} {
        lappend bits $name $direction
    } else {
        for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" $direction }
    }
}

# Pin shapes on M4 and M6, alternating, on each layer's track grid
set count [expr {[llength $bits] / 2}]
set first 6.0
set pitch [expr {($die_height - 2 * $first) / ($count - 1)}]
set depth 0.240

set lef [open $out/ess_partition.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO ess_partition"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN ess_partition 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $die_width $die_height]
puts $lef "  SYMMETRY X Y ;"

set i 0
foreach {name direction} $bits {
    set target [expr {$first + $i * $pitch}]
    if {$i % 2 == 0} {
        set layer M4
        set y [expr {0.012 + round(($target - 0.012) / 0.048) * 0.048}]
        set half 0.012
    } else {
        set layer M6
        set y [expr {0.016 + round(($target - 0.016) / 0.064) * 0.064}]
        set half 0.016
    }
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [string toupper $direction] ;"
    puts $lef "    USE [expr {$name eq "clk_core" ? "CLOCK" : "SIGNAL"}] ;"
    puts $lef "    PORT"
    puts $lef "      LAYER $layer ;"
    puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" [expr {$y - $half}] $depth [expr {$y + $half}]]
    puts $lef "    END"
    puts $lef "  END $name"
    incr i
}

# Supply straps on M6 in VDD/VSS pairs across the core, as the partition's own grid lays them
set stripe_width 0.288
set stripe_pitch 5.4
set stripes {}
for {set y [expr {$margin + 0.513}]} {$y + 0.384 + $stripe_width < $die_height - $margin} {set y [expr {$y + $stripe_pitch}]} {
    lappend stripes $y
}
foreach {net use offset} {VDD POWER 0.0 VSS GROUND 0.384} {
    puts $lef "  PIN $net"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER M6 ;"
    foreach y $stripes {
        set low [expr {$y + $offset}]
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $margin $low [expr {$die_width - $margin}] [expr {$low + $stripe_width}]]
    }
    puts $lef "    END"
    puts $lef "  END $net"
}

# Obstructions: M1 to M6 except the pin strip and the supply pins; M7 stays free for the top
puts $lef "  OBS"
foreach layer {M1 M2 M3 M5} {
    puts $lef "    LAYER $layer ;"
    puts $lef [format "      RECT 0.000 0.000 %.3f %.3f ;" $die_width $die_height]
}
puts $lef "    LAYER M4 ;"
puts $lef [format "      RECT 0.400 0.000 %.3f %.3f ;" $die_width $die_height]
puts $lef "    LAYER M6 ;"
set low 0.0
foreach y $stripes {
    puts $lef [format "      RECT 0.400 %.3f %.3f %.3f ;" $low $die_width [expr {$y - 0.1}]]
    set low [expr {$y + 0.384 + $stripe_width + 0.1}]
}
puts $lef [format "      RECT 0.400 %.3f %.3f %.3f ;" $low $die_width $die_height]
puts $lef "  END"
puts $lef "END ess_partition\n\nEND LIBRARY"
close $lef

# Timing views. Every port is registered at the edge behind the partition's own clock tree, so an
# input's setup at the pin is its short wire plus the register's setup less the insertion delay.
# corner: name voltage temperature insertion setup hold clock-to-output output-slew
set corners {
    SS 0.63 100 220 -165 205 305 25
    TT 0.70 25  150 -112 140 205 18
    FF 0.77 0   110  -82 104 150 14
}

foreach {corner voltage temperature insertion setup hold output_delay output_slew} $corners {
    set lib [open $out/ess_partition_[string tolower $corner].lib w]
    puts $lib "library (ess_partition_$corner) {"
    puts $lib "  delay_model : table_lookup;"
    puts $lib "  time_unit : \"1ps\";"
    puts $lib "  voltage_unit : \"1V\";"
    puts $lib "  current_unit : \"1mA\";"
    puts $lib "  pulling_resistance_unit : \"1kohm\";"
    puts $lib "  leakage_power_unit : \"1pW\";"
    puts $lib "  capacitive_load_unit (1,ff);"
    puts $lib "  nom_process : 1;"
    puts $lib "  nom_voltage : $voltage;"
    puts $lib "  nom_temperature : $temperature;"
    puts $lib "  voltage_map (VDD, $voltage);"
    puts $lib "  voltage_map (VSS, 0);"
    foreach {key value} {input_threshold_pct_rise 50 input_threshold_pct_fall 50 output_threshold_pct_rise 50
                         output_threshold_pct_fall 50 slew_lower_threshold_pct_rise 10 slew_lower_threshold_pct_fall 10
                         slew_upper_threshold_pct_rise 90 slew_upper_threshold_pct_fall 90 slew_derate_from_library 1
                         default_max_transition 320} {
        puts $lib "  $key : $value;"
    }
    puts $lib "  operating_conditions (PVT_$corner) { process : 1; voltage : $voltage; temperature : $temperature; }"
    puts $lib "  default_operating_conditions : PVT_$corner;"
    puts $lib "  lu_table_template (delay_3x3) { variable_1 : input_net_transition; variable_2 : total_output_net_capacitance;"
    puts $lib "    index_1 (\"5, 80, 320\"); index_2 (\"0.72, 11.52, 46.08\"); }"
    puts $lib "  lu_table_template (constraint_2x2) { variable_1 : constrained_pin_transition; variable_2 : related_pin_transition;"
    puts $lib "    index_1 (\"5, 320\"); index_2 (\"5, 320\"); }"
    foreach {name direction width} $ports {
        if {$width > 1} {
            puts $lib "  type (${name}_bus) { base_type : array; data_type : bit; bit_width : $width; bit_from : [expr {$width - 1}]; bit_to : 0; downto : true; }"
        }
    }
    puts $lib "  cell (ess_partition) {"
    puts $lib [format "    area : %.3f;" [expr {$die_width * $die_height}]]
    puts $lib "    is_macro_cell : true;"
    puts $lib "    dont_touch : true;"
    puts $lib "    dont_use : true;"
    puts $lib "    interface_timing : true;"
    puts $lib "    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }"
    puts $lib "    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }"
    foreach {name direction width} $ports {
        if {$width > 1} {
            puts $lib "    bus ($name) \{"
            puts $lib "      bus_type : ${name}_bus;"
        } else {
            puts $lib "    pin ($name) \{"
        }
        puts $lib "      direction : $direction;"
        if {$name eq "clk_core"} {
            puts $lib "      clock : true;"
            puts $lib "      capacitance : 2.0;"
            foreach type {min_clock_tree_path max_clock_tree_path} {
                puts $lib "      timing () { timing_type : $type; timing_sense : positive_unate;"
                puts $lib "        cell_rise (scalar) { values (\"$insertion\"); } cell_fall (scalar) { values (\"$insertion\"); } }"
            }
        } elseif {$direction eq "input"} {
            puts $lib "      capacitance : 1.0;"
            foreach {type value} [list setup_rising $setup hold_rising $hold] {
                puts $lib "      timing () { related_pin : \"clk_core\"; timing_type : $type;"
                foreach edge {rise_constraint fall_constraint} {
                    puts $lib "        $edge (constraint_2x2) { values (\"$value, $value\", \"$value, $value\"); }"
                }
                puts $lib "      }"
            }
        } else {
            puts $lib "      max_capacitance : 46.08;"
            puts $lib "      timing () { related_pin : \"clk_core\"; timing_type : rising_edge; timing_sense : non_unate;"
            set delays [join [lmap slew {0 1 2} {
                format "\"%s\"" [join [lmap load {0.72 11.52 46.08} { format %.1f [expr {$output_delay + 2 * $slew + 1.6 * $load}] }] ", "]
            }] ", "]
            set slews [join [lmap slew {0 1 2} {
                format "\"%s\"" [join [lmap load {0.72 11.52 46.08} { format %.1f [expr {$output_slew + 2.2 * $load}] }] ", "]
            }] ", "]
            foreach table {cell_rise cell_fall} { puts $lib "        $table (delay_3x3) { values ($delays); }" }
            foreach table {rise_transition fall_transition} { puts $lib "        $table (delay_3x3) { values ($slews); }" }
            puts $lib "      }"
        }
        puts $lib "    \}"
    }
    puts $lib "  }"
    puts $lib "}"
    close $lib
}
