# LAYER RC FIT
# Fits the per-layer wire values of flow/layer_rc.tcl to the nominal extraction of the routed
# database. It reads $(BUILD)/8_route.odb as it stands and never runs the route stage, so that
# a fit can be taken from any build folder that holds a routed database.
FIT_DIR := $(BUILD)/fit

.PHONY: layer-rc-fit
layer-rc-fit: $(BUILD)/8_route.odb
	@mkdir -p $(FIT_DIR) $(LOGS)
	FIT_ODB=$(BUILD)/8_route.odb FIT_PREFIX=$(FIT_DIR)/8_route $(OPENROAD) -log $(LOGS)/layer_rc_fit.log flow/fit_extract.tcl
	python3 flow/fit_layer_rc.py $(FIT_DIR)/8_route.def $(FIT_DIR)/8_route_nominal.spef > $(FIT_DIR)/layer_rc.txt
	@cat $(FIT_DIR)/layer_rc.txt
