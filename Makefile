# Roskilde-NSC build and checks

CONFIG := signoff/roskilde_nsc.toml
CORES ?= 8
FLOW_BUILD ?= build/roskilde_nsc

.PHONY: all ci function bench unit cases check-cases early faults signoff reset-sim netlist-sims netlist-self-tests \
        own-checks check-final clock-skew electromigration gds-self-test gatesim-sweep area-report

all: place

include flow/flow.mk

# Regenerate the ROM and every test case from the model
cases:
	python3 model/gen_exp_table.py
	python3 model/gen_numeric_cases.py
	python3 model/gen_cases.py

# Fail when a committed generated file differs from its generator's output
check-cases: cases
	git diff --exit-code -- rtl/nsc_exp_table.sv tests/cases

# Unit benches of the blocks
unit:
	BUILD_DIR=build/unit/control tests/unit/run_control.sh
	BUILD_DIR=build/unit/numeric tests/unit/run_numeric.sh
	BUILD_DIR=build/unit/interpolator tests/unit/run_interpolator.sh
	BUILD_DIR=build/unit/delivery tests/unit/run_delivery.sh
	BUILD_DIR=build/unit/ports tests/unit/run_ports.sh

# Sign-off function checks on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(CORES) --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(CORES) --out build/signoff/function

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(FLOW_BUILD)/5_place.odb -j $(CORES) --out build/signoff/early

# Plant the project's own faults in a copy and see the checks fail
faults: place
	signoff run $(CONFIG) --only faults -j $(CORES) --out build/signoff/faults

# Cells and area of every unit from a synthesis that keeps the hierarchy, against the flat synthesis, and the parser's planted faults
AREA_BUILD ?= build/area

area-report:
	python3 scripts/area_by_unit.py --build $(AREA_BUILD) --cores 2
	python3 scripts/area_by_unit.py --build $(AREA_BUILD) --self-test

# Four-state reset simulation of the RTL, and its planted fault
reset-sim:
	scripts/reset_xsim.sh
	scripts/reset_xsim.sh --self-test

# Scan shift, BIST and four-state reset simulations on the final netlist
NETLIST ?= $(FLOW_BUILD)/roskilde_nsc.v

netlist-sims: final
	scripts/scan_shift_sim.sh $(NETLIST)
	scripts/bist_netlist_sim.sh $(NETLIST)
	scripts/reset_xsim.sh $(NETLIST)

netlist-self-tests: final
	scripts/scan_shift_sim.sh $(NETLIST) --self-test
	scripts/bist_netlist_sim.sh $(NETLIST) --self-test
	scripts/bist_netlist_sim.sh $(NETLIST) --fault-sweep
	scripts/reset_xsim.sh $(NETLIST) --self-test

# Floorplan, pad, macro, chain and routing-layer targets on the final database
check-final: final
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/9_final.odb

# Utilization bands on planted figures at and just outside their edges, with no database
.PHONY: check-floorplan-self-test
check-floorplan-self-test:
	python3 scripts/check_floorplan.py --self-test

# Pad map, its table and the ring picture for the board, held to the floorplan's map, and the planted pad swap
# Neither target runs the flow: each reads the database as it stands and fails when it is missing.
PAD_MAP_DATABASE ?= $(FLOW_BUILD)/9_final.odb
PAD_MAP_SCRATCH ?= build/pad_map_selftest
.PHONY: pad-map pad-map-self-test

pad-map:
	python3 scripts/pad_map.py $(PAD_MAP_DATABASE) --csv doc/pad_map.csv --picture doc/pad_map.png --document doc/pad_map.rst

pad-map-self-test:
	sh tests/scripts/pad_map_selftest.sh $(PAD_MAP_DATABASE) $(PAD_MAP_SCRATCH)

# Clock skew and insertion delay at every corner, and the planted early SRAM clock and late lane leaf
clock-skew: final
	scripts/clock_skew.sh $(FLOW_BUILD)/9_final.odb build/signoff/roskilde_nsc/parasitics
	scripts/clock_skew.sh --self-test $(FLOW_BUILD)/9_final.odb

# Electromigration at 1.25 times the burst load on the sign-off run's current files, and the planted raised currents
electromigration: final
	python3 scripts/electromigration.py build/signoff/roskilde_nsc/ir --database $(FLOW_BUILD)/9_final.odb
	python3 scripts/electromigration.py --self-test build/signoff/roskilde_nsc/ir --database $(FLOW_BUILD)/9_final.odb

# Density check on the final GDS, and again with its fill stripped, where it must fail
gds-self-test: gds
	sh tests/scripts/gds_density_selftest.sh $(FLOW_BUILD)/roskilde_nsc.gds build/gds_selftest

# The final netlist's bench from 20 power-up states, more than the sign-off run's three, and the sorting self-test
gatesim-sweep:
	tests/gatesim/seed_sweep.sh --self-test
	for test in latency resets; do \
	    tests/gatesim/seed_sweep.sh build/signoff/roskilde_nsc/gatesim/final/obj/bench $$test 1 20 || exit 1; \
	done

# Hold through the clear arcs from spi_cs_n at every mode and corner on the sign-off run's extraction, and the
# planted early spi_cs_n
.PHONY: spi-clear
spi-clear: final
	scripts/spi_clear_timing.sh $(FLOW_BUILD)/9_final.odb build/signoff/roskilde_nsc/parasitics build/spi_clear
	scripts/spi_clear_timing.sh --self-test $(FLOW_BUILD)/9_final.odb build/spi_clear_self_test

# The repair stage's two rounds and the closing stage on the kit's small example, and the same at a 10 ns clock with
# nothing to repair, where the check must fail
.PHONY: eco-example
eco-example:
	tests/flow/eco_example.sh build/eco_example
	! ECO_EXAMPLE_PERIOD=10 tests/flow/eco_example.sh build/eco_example_relaxed

# Port margins at the pads in every mode at the slow and fast corners, on the sign-off run's extraction, for the
# interface and integration documents
.PHONY: port-margins
port-margins: final
	scripts/port_margins.sh $(abspath $(FLOW_BUILD))/9_final.odb $(abspath build/signoff/roskilde_nsc/parasitics) build/port_margins

# The power document's drop map from the sign-off run's voltage files; RUN names the run in the picture's text
DIE_UM ?= 4057 3219
RUN ?= $(notdir $(abspath $(FLOW_BUILD)))
.PHONY: drop-map
drop-map:
	python3 scripts/drop_map.py build/signoff/roskilde_nsc/ir doc/drop_map.png --die $(DIE_UM) --run "$(RUN)"

# The flow's per-layer wire values (flow/layer_rc.tcl), fitted to a routed run's DEF and sign-off's typical
# extraction of it; RUN names the run in the file's header
SIGNOFF_DIR ?= build/signoff/roskilde_nsc
.PHONY: layer-rc
layer-rc:
	python3 scripts/fit_layer_rc.py $(FLOW_BUILD)/9_final.def $(SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef flow/layer_rc.tcl "$(RUN)"

# The project's own checks, each run even when another fails: those on the layout alone, and those that read the
# sign-off run's parasitics, drop analysis and gate-level build
.PHONY: own-checks-layout own-checks-signoff
own-checks: own-checks-layout own-checks-signoff

own-checks-layout:
	$(MAKE) -k reset-sim netlist-sims netlist-self-tests check-final gds-self-test

own-checks-signoff:
	$(MAKE) -k clock-skew electromigration gatesim-sweep port-margins spi-clear

# Continuous integration: function, unit benches, flow through placement, early sign-off, floorplan targets
ci: function unit reset-sim check-floorplan check-floorplan-self-test early faults

# Hand-off views from the final database and the GDS, then the views check on its planted faults
.PHONY: views
views: gds
	python3 flow/views.py --build $(FLOW_BUILD)
	python3 flow/views.py --build $(FLOW_BUILD) --self-test

# The whole sign-off from a clean checkout, with the project's own checks on the layout beside it and those on its
# results after it
signoff: gds views
	signoff run $(CONFIG) -j $(CORES) & run=$$!; \
	$(MAKE) own-checks-layout; layout=$$?; \
	wait $$run; status=$$?; \
	$(MAKE) own-checks-signoff; results=$$?; \
	test $$status -eq 0 -a $$layout -eq 0 -a $$results -eq 0
