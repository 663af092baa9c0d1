# ============================================================================
# lost_reset.tcl
# Miter of the RTL against a copy with one reset removed
# ============================================================================

# Environment: MUTANT_RTL (source files), MUTANT_WIRE (register, as a select
# pattern), MUTANT_DIR (work folder) and MUTANT_CELLS (proof views).

set rtl   $::env(MUTANT_RTL)
set wire  $::env(MUTANT_WIRE)
set dir   $::env(MUTANT_DIR)
set cells $::env(MUTANT_CELLS)

# ----------------------------------------------------------------------------
# Flat design, with the SRAM pins as ports
# ----------------------------------------------------------------------------

proc build {name mutate} {
  global rtl wire dir cells
  yosys design -reset
  yosys read_verilog -sv $cells
  yosys read_slang --top heze_sqm --single-unit --ignore-timing --ignore-assertions \
      --unroll-limit 100000 {*}$rtl
  yosys hierarchy -top heze_sqm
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
    yosys cd heze_sqm
    yosys connect -port [lindex [split $found /] 1] ALOAD 1'1
    yosys cd
  }

  yosys expose -evert t:sky130_sram_2kbyte_1rw1r_32x512_8
  yosys rename heze_sqm $name
  yosys write_rtlil $dir/$name.il
}

build gold 0
build gate 1

# ----------------------------------------------------------------------------
# Miter from a start of zeros
# ----------------------------------------------------------------------------

# Both clocks become free inputs sampled at every step, so the claim holds
# for any clock waveforms.
yosys design -reset
yosys read_rtlil $dir/gold.il
yosys read_rtlil $dir/gate.il
yosys miter -equiv gold gate miter
yosys hierarchy -top miter
yosys flatten
yosys clk2fflogic
yosys opt -fast
yosys techmap
yosys opt -fast
yosys setundef -undriven -zero
yosys setundef -zero
yosys setundef -init -zero
yosys aigmap
yosys write_aiger -zinit $dir/miter.aig
