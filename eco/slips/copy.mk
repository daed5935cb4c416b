# The patched copy of the frozen sources: rtl/, model/, tb/ and the case generator are copied to build/eco_slips,
# the patches of eco/slips are applied there in order, and the patched generator writes the cases of the patched
# bench. Nothing here writes rtl/, model/, tb/ or tests/.
ECO_COPY := build/eco_slips
ECO_PATCHES := eco/slips/rtl.patch eco/slips/model.patch eco/slips/tb.patch eco/slips/tests.patch
ECO_FROZEN := $(shell find rtl model tb -type f -not -path '*/__pycache__/*' | sort) tests/gen_cases.py tests/test_model.py
ECO_COPY_STAMP := build/eco_slips.stamp

.PHONY: eco-copy
eco-copy: $(ECO_COPY)/.patched

$(ECO_COPY_STAMP): FORCE
	@$(STAMP) $@ $(ECO_FROZEN) $(wildcard $(ECO_PATCHES)) eco/slips/copy.mk

$(ECO_COPY)/.patched: $(ECO_COPY_STAMP)
	rm -rf $(ECO_COPY).tmp && mkdir -p $(ECO_COPY).tmp/tests
	cp -r rtl model tb $(ECO_COPY).tmp/
	cp tests/gen_cases.py tests/test_model.py $(ECO_COPY).tmp/tests/
	for patch in $(wildcard $(ECO_PATCHES)); do \
	  patch -d $(ECO_COPY).tmp -p1 --no-backup-if-mismatch --forward --batch -s < $$patch \
	    || { echo "eco-copy: $$patch does not apply" >&2; exit 1; }; \
	done
	sed -i 's%^\(-y \)\?\(rtl\|tb\)/%\1$(ECO_COPY)/\2/%' $(ECO_COPY).tmp/tb/latency/files.f
	rm -rf $(ECO_COPY) && mv $(ECO_COPY).tmp $(ECO_COPY)
	python3 $(ECO_COPY)/tests/gen_cases.py --out $(ECO_COPY)/tests/cases > $(ECO_COPY)/gen_cases.log 2>&1 \
	  || { tail -n 20 $(ECO_COPY)/gen_cases.log; exit 1; }
	touch $@
