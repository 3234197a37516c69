# Planted faults in built files, made in signoff's copy of the project (make -f tests/faults/faults.mk NAME)

include tools/tools.mk

PYTHON ?= python3
FAULT_LOGS := build/faults

.PHONY: slice_scan_enable_low engine_scan_input_cut engine_perm_last_unreset slice_pin_moved slice_scan_cut \
	engine_scan_cut engine_slice_moved

# Final netlists
slice_scan_enable_low:
	$(PYTHON) tests/faults/rewire.py build/rse_slice/final/rse_slice.v 'cnt_raddr_q[0]$$_DFF_P_' SE --net "1'b0"

engine_scan_input_cut:
	$(PYTHON) tests/faults/rewire.py build/rse_engine/final/rse_engine.v 'u_output/next_beat[8]$$_DFFE_PP_' SI \
		--net fault_open_scan_input

# The flop takes its own QN, so from an unknown start it stays unknown through reset.
engine_perm_last_unreset:
	$(PYTHON) tests/faults/rewire.py build/rse_engine/final/rse_engine.v 'u_output/perm_last$$_DFFE_PP_' D --own QN

# Databases
slice_pin_moved:
	$(call run_layout,tests/faults/move_slice_pin.tcl,$(FAULT_LOGS)/slice_pin_moved.log)

slice_scan_cut: export FAULT_DATABASE = build/rse_slice/final/final.odb
slice_scan_cut: export FAULT_INSTANCE = pb_row_q\[62\]$$_DFF_P_
slice_scan_cut:
	$(call run_layout,tests/faults/cut_scan_input.tcl,$(FAULT_LOGS)/slice_scan_cut.log)

engine_scan_cut: export FAULT_DATABASE = build/rse_engine/final/final.odb
engine_scan_cut: export FAULT_INSTANCE = u_output/next_beat\[8\]$$_DFFE_PP_
engine_scan_cut:
	$(call run_layout,tests/faults/cut_scan_input.tcl,$(FAULT_LOGS)/engine_scan_cut.log)

# Engine layout: the east slice 5 um further east, which widens its channel to about 14.7 um
engine_slice_moved:
	$(PYTHON) tests/faults/move_component.py build/rse_engine/final/final.def u_slice3 5
