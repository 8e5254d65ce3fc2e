# Early top pin placement

# Place the pins ahead of global placement, which then skips its pass without pins. That pass starts
# every cell at the die's center, inside the surface, and diverged there (GPL-0305).
source $::env(FLOW_DIR)/scripts/top_pins.tcl
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) {*}$::env(PLACE_PINS_ARGS)
