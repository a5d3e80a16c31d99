# FORMAL
# Proofs for the two survivors of the sign-off mutant run. The mutant copies
# are written into the build folder, never into rtl/.
FORMAL ?= build/formal

FORMAL_MUTANTS = $(FORMAL)/mutants/dm_table_write_mutant.sv $(FORMAL)/mutants/dm_rob_mutant.sv

$(FORMAL)/mutants/dm_table_write_mutant.sv: formal/mutate.py rtl/dm_table_write.sv
	formal/mutate.py 106 $(@D)

$(FORMAL)/mutants/dm_rob_mutant.sv: formal/mutate.py rtl/dm_rob.sv
	formal/mutate.py 12 $(@D)

# job:task:expected status. table_write:hold2 must fail, because two edges
# per request level are too few for the mutant. Each schedule entry task
# proves the facts of one due table entry of the framer.
SCHEDULE_ENTRIES = 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31

FORMAL_CHECKS = \
	ring_staging:prove:PASS \
	ring_staging:cover:PASS \
	table_write:hold4:PASS \
	table_write:hold3:PASS \
	table_write:hold2:FAIL \
	lane_rob:lemma:PASS \
	lane_rob:miter:PASS \
	lane_rob:cover:PASS \
	schedule:intake:PASS \
	schedule:framer:PASS \
	$(foreach entry,$(SCHEDULE_ENTRIES),schedule:entry$(entry):PASS) \
	schedule:lane:PASS \
	schedule:window:PASS

# Every check runs, and the target fails if any status differs from the
# expected one, which includes TIMEOUT, UNKNOWN and ERROR.
.PHONY: formal
formal: $(FORMAL_MUTANTS)
	status=0; \
	for check in $(FORMAL_CHECKS); do \
	  IFS=: read -r job task expected <<< "$$check"; \
	  work=$(FORMAL)/$$job$${task:+_$$task}; \
	  start=$$SECONDS; \
	  FORMAL_BUILD=$(abspath $(FORMAL)) sby -f -d $$work formal/$$job.sby $$task > $$work.log 2>&1 || true; \
	  result=$$(cut -d' ' -f1 $$work/status 2>/dev/null || echo ERROR); \
	  if [ "$$result" = "$$expected" ]; then verdict=ok; else verdict=FAIL; status=1; fi; \
	  printf '%-4s %-24s %-7s expected %-4s %4d s\n' $$verdict $$job$${task:+:$$task} $$result $$expected $$((SECONDS - start)); \
	done; \
	exit $$status
