# ============================================================================
# grt_anteater_ime.tcl : top steps ahead of repair at global route
# ============================================================================

# ----------------------------------------------------------------------------
# Clock network held
# ----------------------------------------------------------------------------
# As in the clock tree stage (flow/cts_anteater_ime.tcl)
set held 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![string match ICG* [[$inst getMaster] getName]]} {
            set_dont_touch [get_cells [$inst getName]]
            incr held
        }
    }
}
puts "clock network: $held cells held"

# ----------------------------------------------------------------------------
# Hold margin at the slices
# ----------------------------------------------------------------------------
# The slices' clock pins keep the hold margin of the clock tree stage.
set_clock_uncertainty -hold $slice_hold_uncertainty [get_pins u_slice_*/clk]

# ----------------------------------------------------------------------------
# Setup margin at the refill entries
# ----------------------------------------------------------------------------
set refill_pins [get_pins $refill_entry_clock_pins]
if {[llength $refill_pins] != $refill_entry_registers} {
    error "refill entries: [llength $refill_pins] clock pins, expected $refill_entry_registers"
}
set_clock_uncertainty -setup $refill_setup_uncertainty $refill_pins
