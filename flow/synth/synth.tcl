yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(KIT_LIB)
set macro_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# libraries at the slow corner
set flop_lib $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# Logic maps to the flavours in SYNTH_VTS. SLVT is left to post-placement
# repair, which keeps it under the 28% leakage budget.
set logic_libs {}
foreach vt $::env(SYNTH_VTS) {
    lappend logic_libs $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib
    lappend logic_libs $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib
    lappend logic_libs $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib
    lappend logic_libs $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib
}
set icg_lib $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro $::env(SYNTH_MACROS) {
    lappend macro_libs $macro_dir/$macro.lib
}

# DFFHQx4 has no scan twin, and the scan swap after floorplan only knows DFFHQN.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

foreach lib [concat $flop_lib $logic_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}
read_liberty -lib -overwrite $icg_lib

# elaborate
set slang_args [list --top $top --ignore-assertions]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# drop the default parameters that the front end writes on each partition instance, because the
# netlist readers of OpenROAD and OpenSTA refuse them on a cell without a body.
foreach module $::env(SYNTH_BLACKBOXES) {
    set dump [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
        setparam -unset $name t:$module
    }
}

# coarse synthesis
# sync resets are kept out of the flops until the clock gates are in, because
# clockgate skips every flop that has a reset.
yosys proc

# synchronizer stages keep their own names, with sync in them, so that scan
# leaves them out
foreach cell [tee -q -s result.string select -list t:\$*dff c:*_sync.stage* %i] {
    lassign [split $cell /] module name
    regexp {([A-Za-z0-9_.]+_sync\.stage[0-9]+)} $name match public
    yosys cd $module
    yosys rename $name ${public}_reg
    yosys cd
}
flatten
# the two low bits of the residual's sum register are constant 0, but the RTL
# comparison pairs registers by name, so their flops are kept
setattr -set keep 1 {w:*.u_rotgen.s12_residual_sum} {%ci1:+$dff[Q]} {t:$dff} %i
opt_expr
opt_clean
opt -nodffe -nosdff
fsm
opt -nosdff
wreduce
peepopt
opt_clean
booth
alumacc
share
opt -nosdff
# word widths before and after memory
set word_widths {}
foreach {match width name} [regexp -all -inline {memory (?:width (\d+) )?(?:size \d+ )?(?:offset -?\d+ )?\\(\S+)} [tee -q -s result.string dump m:*]] {
    dict set word_widths $name [expr {$width eq "" ? 1 : $width}]
}
memory -nomap -nordff
set word_factors {}
foreach {match name width} [regexp -all -inline {MEMID "\\\\([^"]+)"\s+parameter \\WIDTH (\d+)} [tee -q -s result.string dump t:\$mem_v2]] {
    if {[dict exists $word_widths $name]} {
        dict set word_factors $name [expr {$width / [dict get $word_widths $name]}]
    }
}
opt_clean
chformal -remove

# fine synthesis, parallel-prefix carries, no adder cells and no early abc
opt -fast -full -nosdff
memory_map
opt -full -nosdff
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -nosdff

# clock gates on shared enables
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -min_net_size $::env(SYNTH_GATE_MIN)
opt -fast
opt_clean -purge

# register names follow the rtl
splitnets
# the kept low bits of the residual's sum share their net with the residual's
# own low bits, whose name the flops would take; the sum's unread wire of that
# name gives it up
yosys cd $top
set unread 0
foreach wire [tee -q -s result.string select -list {a:keep} {t:$_*DFF*} %i {%co:+[Q]} {w:*.u_rotgen.residual?*} %i] {
    set name [lindex [split $wire /] 1]
    if {![regexp {\.u_rotgen\.residual\[[0-9]+\]$} $name]} {
        continue
    }
    regsub {\.residual\[} $name {.s12_residual_sum[} new
    if {"$top/$new" in [tee -q -s result.string select -list {w:*.u_rotgen.s12_residual_sum?*}]} {
        yosys rename $new \$unread_[incr unread]
    }
    yosys rename $name $new
}
yosys cd
yosys rename -wire t:\$_*DFF*

# flops and logic
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero
set abc_args {}
foreach lib $logic_libs {
    lappend abc_args -liberty $lib
}
# ABC knows neither wires, flop overhead nor uncertainty, so it maps to a
# shorter target than the clock.
set period $::env(SYNTH_ABC_PS)
abc -script "+strash;dch -f;map -D $period -B 0.9;topo;buffer -c;upsize -c -D $period;dnsize -c -D $period;stime -c" {*}$abc_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# test enable of every clock gate
foreach gate [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R] {
    connect -port [lindex [split $gate /] 1] SE scan_en
}

# rtl names of widened words
# memory packs an array with constant addresses into wide words, so flop [w][b]
# holds rtl word w * factor + b / width. The flops and their nets are renamed
# after mapping, where a rename cannot change the logic.
set renames {}
foreach object [concat [tee -q -s result.string select -list c:*] [tee -q -s result.string select -list w:*]] {
    if {![regexp {^[^/]+/(([^/]+)\[(\d+)\]\[(\d+)\](\$.*)?)$} $object match name memory word bit suffix]} {
        continue
    }
    if {![dict exists $word_factors $memory] || [dict get $word_factors $memory] == 1} {
        continue
    }
    set width [dict get $word_widths $memory]
    set word [expr {$word * [dict get $word_factors $memory] + $bit / $width}]
    if {$width == 1} {
        lappend renames $name [format {%s[%d]%s} $memory $word $suffix]
    } else {
        lappend renames $name [format {%s[%d][%d]%s} $memory $word [expr {$bit % $width}] $suffix]
    }
}
# private names first, as a new name may still be held by a word not yet renamed
yosys cd $top
set index 0
foreach {name new} $renames {
    yosys rename $name \$word$index
    incr index
}
set index 0
foreach {name new} $renames {
    yosys rename \$word$index $new
    incr index
}
yosys cd

# reports
tee -o $out/$top.check.rpt check -assert -mapped
set stat_args {}
foreach lib [concat $flop_lib $logic_libs $macro_libs $icg_lib] {
    lappend stat_args -liberty $lib
}
tee -o $out/$top.stat.rpt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
