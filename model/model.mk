# reference model tests and the Murphi models, included from the top Makefile

MODEL_BUILD ?= build/model/murphi
RUMUR ?= rumur
MURPHI_CC ?= cc
MURPHI_THREADS ?= 2
MURPHI_CFLAGS = -std=c11 -O2 -mcx16

MURPHI_MODELS = alignment alignment_no_faults unstripe unstripe_three_lanes

.PHONY: model model-mutants model-test rumur-present

model-test:
	python3 -m pytest -q model

model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.pass)

model-mutants: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.m) | rumur-present
	sh model/murphi/check_mutants.sh $(MODEL_BUILD) $(RUMUR) "$(MURPHI_CC) $(MURPHI_CFLAGS)" $(MURPHI_THREADS)

rumur-present:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "rumur not found: install the Debian package rumur (make packages does)" >&2; exit 1; }

# model variants differ only in their constants
$(MODEL_BUILD)/alignment.m: model/murphi/alignment.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/alignment_no_faults.m: model/murphi/alignment.m
	mkdir -p $(@D)
	sed 's/^  FAULTS: true;/  FAULTS: false;/' $< > $@
	grep -q '^  FAULTS: false;' $@

$(MODEL_BUILD)/unstripe.m: model/murphi/unstripe.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/unstripe_three_lanes.m: model/murphi/unstripe.m
	mkdir -p $(@D)
	sed -e 's/^  TX_LANES: 2;/  TX_LANES: 3;/' -e 's/^  WIDTH: 2;/  WIDTH: 3;/' \
	    -e 's/^  INDICES: 12;/  INDICES: 6;/' -e 's/^  STAGGER: 2;/  STAGGER: 1;/' $< > $@
	test $$(grep -c -e '^  TX_LANES: 3;' -e '^  WIDTH: 3;' -e '^  INDICES: 6;' -e '^  STAGGER: 1;' $@) -eq 4

# a run passes only when the verifier exits 0 and reports no error
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.m | rumur-present
	$(RUMUR) --threads $(MURPHI_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $<
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	$(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { grep -v 'states explored' $(MODEL_BUILD)/$*.log | tail -60; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | tee $@
