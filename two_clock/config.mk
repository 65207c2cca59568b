include $(dir $(lastword $(MAKEFILE_LIST)))../gated/config.mk

# RELEASE 3.2: TWO-CLOCK CAPTURE BUFFERS
# Release 3.1 with each capture buffer on a two-port register file, written on clk_core and read on
# clk_apb, each port behind its own gate.
export SAWFISH_MACROS = fakeram7_256x32 fakeram_256x64 fakeregfile_128x64
# The register file ships no layout, so the merge must allow it empty.
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The register files take the slot of release 3.1's two 128x64 SRAMs (2 x 16.72 um), one at each end, with
# their pins facing the channel of about 16.7 um between them.
export CAPTURE_SLOT_WIDTH = 33.44

# ROUTER VIEW OF THE REGISTER FILE
# The kit's abstract leaves M4 open along the pin edge (its M4 obstruction starts 0.1 um in), so the router
# reached the pins from above and crowded vias between them: 694 violations at the two pin edges. The flow
# reads a copy, made at run time, with M4 obstructed over the whole macro as on the kit's SRAM abstracts, so
# every pin is reached on M4 from outside the macro.
export REGISTER_FILE_LEF = $(PROJECT_DIR)/build/two_clock/views/fakeregfile_128x64.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(REGISTER_FILE_LEF)
