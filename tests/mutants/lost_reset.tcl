# ============================================================================
# lost_reset.tcl
# Miter of the RTL against a copy with one reset removed
# ============================================================================

# Environment: MUTANT_RTL (source files), MUTANT_TOP (top module),
# MUTANT_PARAMETERS (the top's parameters, as -G NAME=VALUE), MUTANT_WIRE
# (register, as a select pattern), MUTANT_DIR (work folder), MUTANT_CELLS
# (proof views), MUTANT_EDGES (clock edge model), MUTANT_KEEP (instances of
# the top kept, all when empty), MUTANT_LOOSE (registers left out of the
# comparison) and MUTANT_LEMMA (lemma file, or empty).

set rtl   $::env(MUTANT_RTL)
set top   $::env(MUTANT_TOP)
set parameters $::env(MUTANT_PARAMETERS)
set wire  $::env(MUTANT_WIRE)
set dir   $::env(MUTANT_DIR)
set cells $::env(MUTANT_CELLS)
set edges $::env(MUTANT_EDGES)
set keep  $::env(MUTANT_KEEP)
set loose $::env(MUTANT_LOOSE)
set lemma $::env(MUTANT_LEMMA)

# ----------------------------------------------------------------------------
# Flat scope, with the SRAM pins as ports
# ----------------------------------------------------------------------------

proc build {name mutate} {
  global rtl top parameters wire dir cells keep loose
  yosys design -reset
  yosys read_verilog -sv $cells
  yosys read_slang --top $top {*}$parameters --keep-hierarchy --single-unit --ignore-timing \
      --ignore-assertions --unroll-limit 100000 {*}$rtl
  yosys hierarchy -top $top

  # Every instance of the top outside the kept list is removed and its pins
  # become ports, so its outputs are free inputs of both copies.
  if {[llength $keep] > 0} {
    set removed [list $top/c:* $top/t:\$* %d]
    foreach instance $keep {
      yosys select -assert-count 1 $top/c:$instance
      lappend removed $top/c:$instance %d
    }
    yosys expose -evert {*}$removed
  }

  yosys proc
  yosys flatten
  yosys memory_map
  yosys opt_clean

  # The register's asynchronous load is tied off, so it keeps taking its D
  # input through reset, as the sign-off mutant does.
  if {$mutate} {
    yosys tee -q -o $dir/register.txt select -list w:$wire %ci1 t:\$aldff %i
    set handle [open $dir/register.txt]
    set found [string trim [read $handle]]
    close $handle
    if {[llength $found] != 1} {
      error "MUTANT register $wire matches [llength $found] flops with a reset"
    }
    puts "MUTANT register $found"
    yosys cd $top
    yosys connect -port [lindex [split $found /] 1] ALOAD 1'1
    yosys cd
  }

  # Every other register is compared as well, except the loose ones.
  set compared [list w:* w:$wire %d]
  foreach pattern $loose {
    lappend compared w:$pattern %d
  }
  yosys expose -dff {*}$compared

  yosys expose -evert t:sky130_sram_2kbyte_1rw1r_32x512_8
  yosys rename $top $name
  yosys write_rtlil $dir/$name.il
}

build gold 0
build gate 1

# ----------------------------------------------------------------------------
# Miter and lemma
# ----------------------------------------------------------------------------

yosys design -reset
yosys read_rtlil $dir/gold.il
yosys read_rtlil $dir/gate.il
yosys miter -equiv gold gate miter
yosys hierarchy -top miter
yosys flatten

# The lemma module instantiates the miter and reads registers of both
# copies, which are exposed for it. Its output adds the lemma to the claim.
if {$lemma ne ""} {
  yosys expose -dff miter/w:gold.* miter/w:gate.*
  yosys read_verilog -sv $lemma
  yosys hierarchy -check -top proof
  yosys proc
  yosys flatten
  yosys setundef -undriven -anyseq w:u_miter.in_*
}

# ----------------------------------------------------------------------------
# Clock edges and AIGER from a start of zeros
# ----------------------------------------------------------------------------

# Each clock is a free input that marks an edge in that step, and every flop
# loads only then, so the claim holds for any order of clock edges.
yosys techmap -map $edges
yosys select -assert-none t:\$dff t:\$aldff t:\$adff t:\$dffe t:\$adffe t:\$aldffe \
    t:\$sdff t:\$sdffe t:\$sdffce t:\$dffsr t:\$dffsre t:\$dlatch t:\$adlatch t:\$sr
yosys opt -fast
yosys techmap
yosys opt -fast
yosys setundef -undriven -zero
yosys setundef -zero
yosys setundef -init -zero
yosys aigmap
yosys write_aiger -zinit $dir/miter.aig
