yosys -import

set top $::env(TOP)
set out $::env(OUT)
set slow_libs $::env(SLOW_LIBS)

# CELL AND MACRO VIEWS
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
set slang_args [list --top $top --ignore-assertions]
foreach param $::env(PARAMS) {
  lappend slang_args -G $param
}
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $top

# UNIT HIERARCHY
# Every module instantiated in the top keeps its boundary so that cells can be counted per unit.
# Everything below a unit is flattened into it.
select -set units $top/t:* %M A:liberty_cell %d A:blackbox %d
setattr -mod -set keep_hierarchy 1 @units
select -clear
# Modules matched by MAPPED_APART (name patterns) keep their boundary through mapping and are dissolved into
# their unit after it. synth's generic ABC pass skips them: run on a written-out 31-bit prefix adder, that pass
# left a chain of 2.6 ns at the slow corner, while the cell mapping alone kept the tree at 1.1 ns.
set mapped_apart [expr {[info exists ::env(MAPPED_APART)] ? $::env(MAPPED_APART) : ""}]
foreach module $mapped_apart {
  setattr -mod -set keep_hierarchy 1 $module*
}
flatten

# GENERIC SYNTHESIS
# Yosys maps the carry of every adder as a ripple chain unless a prefix adder is given.
set adder_map {}
if {$::env(ADDER) ne "ripple"} {
  set adder_map [list -extra-map +/choices/$::env(ADDER).v]
}
if {$mapped_apart eq ""} {
  synth -top $top -booth {*}$adder_map
} else {
  # The same steps as synth's own, with its ABC pass on every module but those.
  set others {}
  foreach module $mapped_apart {
    lappend others $module*
    if {[llength $others] > 1} {
      lappend others %u
    }
  }
  synth -top $top -booth {*}$adder_map -noabc
  abc {*}$others %n
  opt -fast
}

# FLOPS AND LATCHES
# Registers take the name of the signal they drive, so that constraints and scan can find them.
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap -liberty [lindex $slow_libs 0] -dont_use sg13g2_dfrbp_2
opt

# LOGIC MAPPING
setundef -zero
set period_ps $::env(PERIOD_PS)
set abc_constr $::env(WORK)/abc.constr
set constr [open $abc_constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set abc_args [list -liberty [lindex $slow_libs 0] -constr $abc_constr -D $period_ps]
foreach cell $dont_use {
  lappend abc_args -dont_use $cell
}
if {$::env(ABC_SCRIPT) eq "area"} {
  # OpenROAD-flow-scripts' area script, which still sizes for delay after mapping.
  abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" {*}$abc_args
} else {
  abc {*}$abc_args
}
foreach module $mapped_apart {
  setattr -mod -unset keep_hierarchy $module*
}
if {$mapped_apart ne ""} {
  flatten
  opt_clean -purge
}
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# BLACK BOX PARAMETERS
# OpenROAD's Verilog reader takes no parameters on an instance, and the hardened blocks are placed with
# their defaults, so the copies that elaboration wrote onto the black box instances are dropped.
foreach module $::env(BLACKBOXES) {
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# REPORTS
tee -o $::env(WORK)/synth_check.txt check -mapped
tee -o $::env(WORK)/synth_stat.txt stat -liberty [lindex $slow_libs 0]
tee -q -o $::env(WORK)/synth_stat.json stat -json -liberty [lindex $slow_libs 0]

write_verilog -noattr -noexpr -nohex -nodec $out
