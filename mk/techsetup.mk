# ==================================================================
# techsetup.mk
# Don't-use list and wire RC from the kit
# ==================================================================

TECHSETUP       := flow/techsetup
TECHSETUP_CHECK := $(BUILD)/techsetup/check

# A table of measured ratios (name,r_ratio,c_ratio) from a fit to extraction
RC_FIT ?=

DONT_USE_INPUTS = $(TECHSETUP)/dont_use.py $(TECHSETUP)/liberty.py \
	$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_*.lib) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

RC_INPUTS = $(TECHSETUP)/rc_layers.py $(RC_FIT) \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/*.rules)

.PHONY: techsetup techsetup-check

## techsetup           regenerate the don't-use list and the layer RC from the kit
techsetup: $(TECHSETUP)/dont_use.tcl $(TECHSETUP)/rc_layers.tcl

$(TECHSETUP)/dont_use.tcl $(TECHSETUP)/dont_use.mk &: $(DONT_USE_INPUTS)
	$(PYTHON) $(TECHSETUP)/dont_use.py --tcl $(TECHSETUP)/dont_use.tcl --mk $(TECHSETUP)/dont_use.mk

$(TECHSETUP)/rc_layers.tcl: $(RC_INPUTS)
	$(PYTHON) $(TECHSETUP)/rc_layers.py --out $@ $(if $(RC_FIT),--fit $(RC_FIT))

## techsetup-check     fail if the committed set-up files differ from their generators' output
techsetup-check:
	mkdir -p $(TECHSETUP_CHECK)
	$(PYTHON) $(TECHSETUP)/dont_use.py --tcl $(TECHSETUP_CHECK)/dont_use.tcl --mk $(TECHSETUP_CHECK)/dont_use.mk > /dev/null
	$(PYTHON) $(TECHSETUP)/rc_layers.py --out $(TECHSETUP_CHECK)/rc_layers.tcl $(if $(RC_FIT),--fit $(RC_FIT)) > /dev/null
	diff $(TECHSETUP)/dont_use.tcl $(TECHSETUP_CHECK)/dont_use.tcl
	diff $(TECHSETUP)/dont_use.mk $(TECHSETUP_CHECK)/dont_use.mk
	diff $(TECHSETUP)/rc_layers.tcl $(TECHSETUP_CHECK)/rc_layers.tcl
