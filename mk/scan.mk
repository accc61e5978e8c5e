# Scan stitching and its checks, trial synthesis, and simulations of our own

.PHONY: stitch check-scan-cases queue-depth

# Stitch the chains on the placed database
stitch: $(BUILD)/stitch.odb
$(BUILD)/stitch.odb: $(BUILD)/place.odb flow/stitch.tcl

# Each broken chain in tests/cases must fail the floorplan check at the item that the case names
check-scan-cases: $(BUILD)/stitch.odb
	@mkdir -p $(BUILD)/cases
	@for case in tests/cases/scan_chain_*.tcl; do \
		name=$$(basename $$case .tcl); \
		echo "case $$name"; \
		STITCHED_ODB=$(BUILD)/stitch.odb CHAIN_ORDER=$(BUILD)/scan_chains.tsv CASE_ODB=$(BUILD)/cases/$$name.odb \
			$(OPENROAD) $$case > $(BUILD)/cases/$$name.log 2>&1 || { cat $(BUILD)/cases/$$name.log; exit 1; }; \
		expected=$$(sed -n 's/^expect //p' $(BUILD)/cases/$$name.log); \
		if [ -z "$$expected" ]; then echo "case $$name: states no expected failure"; exit 1; fi; \
		if START_ODB=$(BUILD)/scan.odb PLACED_ODB=$(BUILD)/cases/$$name.odb $(OPENROAD) scripts/check_floorplan.tcl \
				> $(BUILD)/cases/$$name.check 2>&1; then \
			echo "case $$name: the check passed a broken chain"; exit 1; \
		fi; \
		grep "^$$expected " $(BUILD)/cases/$$name.check || { echo "case $$name: no $$expected"; cat $(BUILD)/cases/$$name.check; exit 1; }; \
	done

# Queue depth trials in their own folder
queue-depth:
	scripts/queue_depth_synth.sh

# Scan shift simulation of the stitched netlist, or of another netlist with the same chains
SCAN_SIM := $(CURDIR)/build/scan_sim
SCAN_NETLIST ?= $(SCAN_SIM)/stitch.v
.PHONY: scan-sim scan-sim-cases

$(SCAN_SIM)/stitch.v: $(BUILD)/stitch.odb scripts/write_netlist.tcl
	@mkdir -p $(SCAN_SIM)
	ODB=$< NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl > $(SCAN_SIM)/write_netlist.log

scan-sim: $(SCAN_NETLIST) $(BUILD)/stitch.odb
	scripts/scan_shift_sim.sh $(SCAN_NETLIST) $(BUILD)/scan_chains.tsv $(SCAN_SIM)/run

# Each netlist edit in tests/cases must fail the shift on the chain that it names
scan-sim-cases: $(SCAN_NETLIST) $(BUILD)/stitch.odb
	@mkdir -p $(SCAN_SIM)
	@for case in tests/cases/scan_sim_*.py; do \
		name=$$(basename $$case .py); \
		echo "case $$name"; \
		expected=$$($(PYTHON) $$case $(SCAN_NETLIST) $(BUILD)/scan_chains.tsv $(SCAN_SIM)/$$name.v) || exit 1; \
		if scripts/scan_shift_sim.sh $(SCAN_SIM)/$$name.v $(BUILD)/scan_chains.tsv $(SCAN_SIM)/$$name \
				> $(SCAN_SIM)/$$name.log 2>&1; then \
			echo "case $$name: the simulation passed a broken chain"; exit 1; \
		fi; \
		grep -E '^(FAIL|scan sim: FAIL)' $(SCAN_SIM)/$$name.log; \
		grep -q "^$$expected " $(SCAN_SIM)/$$name.log || { echo "case $$name: no $$expected"; tail $(SCAN_SIM)/$$name.log; exit 1; }; \
		if [ $$(grep -c '^FAIL chain' $(SCAN_SIM)/$$name.log) -ne 1 ]; then \
			echo "case $$name: other chains failed too"; exit 1; \
		fi; \
	done

# Four-state simulation of the RTL from power-up through reset and initialization
FOUR_STATE := $(CURDIR)/build/four_state
.PHONY: four-state four-state-cases

four-state:
	scripts/four_state_reset.sh $(FOUR_STATE)/rtl

# Each RTL patch in tests/cases must leave a control output unknown
four-state-cases:
	@mkdir -p $(FOUR_STATE)
	@for case in tests/cases/four_state_*.patch; do \
		name=$$(basename $$case .patch); \
		echo "case $$name"; \
		if scripts/four_state_reset.sh $(FOUR_STATE)/$$name $$case > $(FOUR_STATE)/$$name.log 2>&1; then \
			echo "case $$name: the simulation passed a register without reset"; exit 1; \
		fi; \
		grep -m 3 -E '^cycle [0-9]+ (in reset|after release): ' $(FOUR_STATE)/$$name.log \
			|| { echo "case $$name: failed without naming an output"; tail $(FOUR_STATE)/$$name.log; exit 1; }; \
		grep '^FOUR STATE FAIL' $(FOUR_STATE)/$$name.log; \
	done

# Current density and drop maps from the sign-off run's ir results, at the typical corner's 1.2 V,
# which is where sign-off takes power
SIGNOFF_IR ?= $(CURDIR)/build/signoff/$(TOP)/ir
GRID_ODB ?= $(BUILD)/final.odb
GRID_SUPPLY ?= 1.2
GRID_MAPS := $(CURDIR)/build/grid_maps
.PHONY: grid-maps grid-maps-cases

grid-maps:
	@mkdir -p $(GRID_MAPS)
	ODB=$(GRID_ODB) SHAPES=$(GRID_MAPS)/shapes.csv $(OPENROAD) scripts/grid_shapes.tcl > $(GRID_MAPS)/shapes.log 2>&1 \
		|| { cat $(GRID_MAPS)/shapes.log; exit 1; }
	$(PYTHON) scripts/grid_maps.py --ir $(SIGNOFF_IR) --shapes $(GRID_MAPS)/shapes.csv --lef $(TECH_LEF) \
		--supply $(GRID_SUPPLY) --out $(GRID_MAPS)

# Each folder of results in tests/cases must fail the check with the line that it expects
grid-maps-cases:
	@mkdir -p $(GRID_MAPS)/cases
	@for case in tests/cases/grid_maps_*/; do \
		name=$$(basename $$case); \
		echo "case $$name"; \
		if $(PYTHON) scripts/grid_maps.py --ir $$case --shapes $$case/shapes.csv --lef $(TECH_LEF) --nets VDD \
				--supply $(GRID_SUPPLY) --out $(GRID_MAPS)/cases/$$name > $(GRID_MAPS)/cases/$$name.log 2>&1; then \
			echo "case $$name: the check passed a bad input"; exit 1; \
		fi; \
		grep -F "$$(cat $$case/expected.txt)" $(GRID_MAPS)/cases/$$name.log \
			|| { echo "case $$name: no $$(cat $$case/expected.txt)"; cat $(GRID_MAPS)/cases/$$name.log; exit 1; }; \
	done

# Current of each Metal1 rail span between two via stacks, solved from the cells' power and the rail's own
# resistance, against the 125 C limit at 1.25 times
SIGNOFF_POWER ?= $(CURDIR)/build/signoff/$(TOP)/power/instances.tsv
.PHONY: rail-bound rail-bound-cases

rail-bound:
	$(PYTHON) scripts/rail_bound.py --ir $(SIGNOFF_IR) --power $(SIGNOFF_POWER) --lef $(TECH_LEF) --supply $(GRID_SUPPLY)

# Each folder of results in tests/cases must fail the check with the line that it expects
rail-bound-cases:
	@mkdir -p $(GRID_MAPS)/cases
	@for case in tests/cases/rail_bound_*/; do \
		name=$$(basename $$case); \
		echo "case $$name"; \
		if $(PYTHON) scripts/rail_bound.py --ir $$case --power $$case/instances.tsv --lef $(TECH_LEF) --nets VDD \
				--supply $(GRID_SUPPLY) > $(GRID_MAPS)/cases/$$name.log 2>&1; then \
			echo "case $$name: the check passed a bad input"; exit 1; \
		fi; \
		grep -F "$$(cat $$case/expected.txt)" $(GRID_MAPS)/cases/$$name.log \
			|| { echo "case $$name: no $$(cat $$case/expected.txt)"; cat $(GRID_MAPS)/cases/$$name.log; exit 1; }; \
	done
