# Roskilde-NSC implementation targets

FLOW_BUILD ?= build/roskilde_nsc

.PHONY: synth floorplan scan pdn place cts grt route eco1 eco close final gds check-floorplan

synth floorplan scan pdn place cts grt route eco1 eco close final gds:
	python3 flow/run_stages.py $@ --build $(FLOW_BUILD)

check-floorplan: place
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/5_place.odb
