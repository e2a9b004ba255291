# Property proofs that answer the surviving mutants

SBY ?= sby
PROOF_DIR ?= build/formal
PROOF_JOBS ?= 3
MUTANT_PROOFS := refb_lane0_even seq_start_idle itx_wake
WAKE_PROOF_JOBS ?= 2

.PHONY: mutant-proofs mutant-proofs-fault wake-proof wake-proof-fault proof-tree

# The proofs name their sources as ../../rtl from tests/formal. For an ECO they run in a tree of
# links whose rtl/ is the patched copy, so that they prove the RTL of the layout.
LAYOUT_RTL_DIR ?= rtl
LAYOUT_RTL_TARGET ?=
PROOF_TREE := $(if $(filter rtl,$(LAYOUT_RTL_DIR)),.,$(PROOF_DIR)/tree)

proof-tree: $(LAYOUT_RTL_TARGET)
ifneq ($(PROOF_TREE),.)
	@rm -rf $(PROOF_TREE) && mkdir -p $(PROOF_TREE)/tests/formal
	@ln -s $(abspath $(LAYOUT_RTL_DIR)) $(PROOF_TREE)/rtl
	@ln -s $(abspath models) $(PROOF_TREE)/models
	@for file in tests/formal/*; do ln -s $(CURDIR)/$$file $(PROOF_TREE)/tests/formal/; done
	@echo "proof-tree: proofs read $(LAYOUT_RTL_DIR)/ through $(PROOF_TREE)"
endif

# Each proof must end in a completed PASS. Its task "fault" leaves out one rule of the
# environment and must end in a counterexample.
mutant-proofs: proof-tree
	$(call run_proofs,mutant-proofs,prove,PASS,0)

mutant-proofs-fault: proof-tree
	$(call run_proofs,mutant-proofs-fault,fault,FAIL,2)

# run task $(2) of every proof, at most PROOF_JOBS at once, and expect the verdict $(3)
# with exit code $(4)
define run_proofs
	@command -v $(SBY) > /dev/null || { echo "$(1): FAIL: $(SBY) is not installed"; exit 1; }
	@mkdir -p $(PROOF_DIR)
	@SECONDS=0; \
	for proof in $(MUTANT_PROOFS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(PROOF_JOBS) ]; do wait -n; done; \
	  echo "$(1): $$proof started"; \
	  ( cd $(PROOF_TREE)/tests/formal && $(SBY) -f -d $(abspath $(PROOF_DIR))/$${proof}_$(2) $$proof.sby $(2) \
	      > $(abspath $(PROOF_DIR))/$${proof}_$(2).log 2>&1; \
	    echo $$? > $(abspath $(PROOF_DIR))/$${proof}_$(2).rc ) & \
	done; \
	wait; \
	failed=""; \
	for proof in $(MUTANT_PROOFS); do \
	  log=$(PROOF_DIR)/$${proof}_$(2).log; \
	  verdict=$$(grep -o 'DONE (.*)' $$log | tail -1); \
	  took=$$(grep -o 'Elapsed clock time.*' $$log | tail -1 | grep -o '[0-9]*)$$' | tr -d ')'); \
	  echo "$(1): $$proof: $${verdict:-no verdict}, $${took:-?} s"; \
	  grep -o 'failed assertion.*' $$log | tail -1 | sed "s/^/$(1): $$proof:   /"; \
	  if [ "$$verdict" != "DONE ($(3), rc=$(4))" ] || [ "$$(cat $(PROOF_DIR)/$${proof}_$(2).rc)" != "$(4)" ]; then \
	    failed="$$failed $$proof"; \
	  fi; \
	done; \
	echo "$(1): took $$SECONDS s"; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL:$$failed"; exit 1; fi; \
	echo "$(1): every proof ended as expected, $(3)"
endef

# The wake proof must end in a completed PASS, and its task "reach" must reach a command
# transfer and a tail read. Its task "fault" gives the sequencer a wake without lead for the
# last coefficient beat of a unit and must end in a counterexample.
wake-proof: proof-tree
	$(call run_tasks,wake-proof,wake_lead,prove reach,PASS,0)

wake-proof-fault: proof-tree
	$(call run_tasks,wake-proof-fault,wake_lead,fault,FAIL,2)

# run the tasks $(3) of proof $(2), at most WAKE_PROOF_JOBS at once, and expect the verdict
# $(4) with exit code $(5)
define run_tasks
	@command -v $(SBY) > /dev/null || { echo "$(1): FAIL: $(SBY) is not installed"; exit 1; }
	@mkdir -p $(PROOF_DIR)
	@SECONDS=0; \
	for task in $(3); do \
	  while [ $$(jobs -rp | wc -l) -ge $(WAKE_PROOF_JOBS) ]; do wait -n; done; \
	  echo "$(1): $(2) $$task started"; \
	  rm -f $(abspath $(PROOF_DIR))/$(2)_$$task.rc; \
	  ( cd $(PROOF_TREE)/tests/formal && $(SBY) -f -d $(abspath $(PROOF_DIR))/$(2)_$$task $(2).sby $$task \
	      > $(abspath $(PROOF_DIR))/$(2)_$$task.log 2>&1; \
	    echo $$? > $(abspath $(PROOF_DIR))/$(2)_$$task.rc ) & \
	done; \
	wait; \
	failed=""; \
	for task in $(3); do \
	  log=$(PROOF_DIR)/$(2)_$$task.log; \
	  verdict=$$(grep -o 'DONE (.*)' $$log | tail -1); \
	  took=$$(grep -o 'Elapsed clock time.*' $$log | tail -1 | grep -o '[0-9]*)$$' | tr -d ')'); \
	  echo "$(1): $(2) $$task: $${verdict:-no verdict}, $${took:-?} s"; \
	  grep -o 'failed assertion.*\|reached cover statement.*' $$log | sed "s/^/$(1): $(2) $$task:   /"; \
	  if [ "$$verdict" != "DONE ($(4), rc=$(5))" ] || [ "$$(cat $(PROOF_DIR)/$(2)_$$task.rc 2> /dev/null)" != "$(5)" ]; then \
	    failed="$$failed $$task"; \
	  fi; \
	done; \
	echo "$(1): took $$SECONDS s"; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL:$$failed"; exit 1; fi; \
	echo "$(1): every task ended as expected, $(4)"
endef
