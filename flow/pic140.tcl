# pic140: settings that differ from pic's

# Floorplan
# pic's outline (PIC_DIE from the Makefile) and pic's band split, so that the
# macro rows and pins are pic's
set kept_band1_height 456.64

# Clock tree
# The SRAM read path binds at 140 MHz, so the macro clock lead is planned on
# each macro's earliest read register after the derates at the slow corner.
set macro_clock_advance 0.6
set macro_clock_lead_derated 1

# Placement
set read_registers_at_pins 1
