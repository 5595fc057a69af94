.PHONY: bist-map scan-map

# macro behind every BIST_FAIL bit, traced through the routed netlists and
# placed from the final layouts of both levels
bist-map:
	python3 scripts/bist_map.py --build $(BUILD) --top-level $(TOP_LEVEL) --out $(BUILD)/handoff/bist_map.tsv

# all 16 chains at the top's ports, from both levels' stitching maps,
# checked link by link against the routed netlists
scan-map:
	python3 scripts/scan_map.py --build $(BUILD) --top-level $(TOP_LEVEL) --out $(BUILD)/handoff/scan_map.tsv
