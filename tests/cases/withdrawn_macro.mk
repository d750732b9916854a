# Flow configuration for the withdrawn-macro netlist. Every memory view that
# the run-time platform still holds is offered, as a full build would.
export DESIGN_NAME         = withdrawn_macro
export PLATFORM            = asap7
export VERILOG_FILES       = tests/cases/withdrawn_macro.v
export SYNTH_NETLIST_FILES = tests/cases/withdrawn_macro.v
export SDC_FILE            = tests/cases/withdrawn_macro.sdc
export ADDITIONAL_LEFS     = $(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef)
export ADDITIONAL_LIBS     = $(wildcard $(PLATFORM_DIR)/lib/NLDM/fakeram*.lib)
