# a metal-only patch mapped by synthesis onto the masters of the free spare cells
SPARE_MAP_SCRIPT := tools/spare_map.tcl
spare_map_run = $(SYNTH_TOOL) $(SPARE_MAP_SCRIPT)
