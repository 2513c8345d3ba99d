# PROTOCOL MODELS
MODEL_BUILD := build/model
MODEL_NAMES := smu_messages smu_lane_pipeline
MODEL_BINARIES := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC := cc -O2 -mcx16

# The message model is asynchronous, so a state with no enabled rule is a
# deadlock. The pipeline model's clock never stops, so it checks progress in
# its own cycle rule instead.
MODEL_DEADLOCK_smu_messages := stuck
MODEL_DEADLOCK_smu_lane_pipeline := off

.PHONY: model model-cases model-tools $(addprefix model-run-,$(MODEL_NAMES))

model: $(addprefix model-run-,$(MODEL_NAMES))

model-tools:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	mkdir -p $(MODEL_BUILD)/cases

$(MODEL_BUILD)/%.c: formal/%.m | model-tools
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_BINARIES): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A run fails on any error, deadlock or time-out.
$(addprefix model-run-,$(MODEL_NAMES)): model-run-%: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; echo "$*: model check failed"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -A 2 "State Space Explored" $(MODEL_BUILD)/$*.log

# FAILING CASES
# Each case turns off the listed rules and must fail. Its trace, the shortest
# found with one thread, is kept for the testbench case of the same name. The
# pipeline cases run with three host requests, which every case needs at most,
# so that one thread finishes in time.
MODEL_CASES := \
	smu_messages:cx_retire_late_free:FIX_RETIRE_PER_LINE \
	smu_messages:cx_read_then_write:FIX_READ_PIN_WRITE \
	smu_messages:cx_read_during_retire:FIX_READ_PIN_ALLOCATE \
	smu_messages:cx_read_overtaken_by_merge:FIX_HOME_READ_ORDER \
	smu_messages:cx_response_before_write_ack:FIX_RETIRE_ON_ACK \
	smu_messages:cx_media_reset_drops_read:FIX_MEDIA_REPLAY \
	smu_messages:cx_core_reset_cut_frame:FIX_ABORT \
	smu_messages:cx_stale_read_data:FIX_STALE_COUNT,FIX_GENERATION \
	smu_messages:cx_generation_wrap:FIX_STALE_COUNT \
	smu_lane_pipeline:cx_back_to_back_write_lookup:FIX_FORWARD_PENDING \
	smu_lane_pipeline:cx_response_before_pointer_write:FIX_POINTER_BEFORE_RESPONSE \
	smu_lane_pipeline:cx_pipeline_response_before_write_ack:FIX_RETIRE_ON_ACK \
	smu_lane_pipeline:cx_pipeline_core_reset_cut_frame:FIX_ABORT \
	smu_lane_pipeline:cx_pipeline_stale_read_data:FIX_STALE_COUNT

model-cases: model-tools
	for entry in $(MODEL_CASES); do \
	  model=$${entry%%:*}; rest=$${entry#*:}; name=$${rest%%:*}; fixes=$${rest#*:}; \
	  case=$(MODEL_BUILD)/cases/$$name; \
	  edits=""; \
	  for fix in $$(echo $$fixes | tr , ' '); do edits="$$edits -e s/^\(\s*$$fix:\s*\)true;/\1false;/"; done; \
	  [ $$model = smu_lane_pipeline ] && edits="$$edits -e s/^\(\s*[A-Z]*_REQUESTS:\s*\)[0-9]*;/\13;/"; \
	  sed $$edits formal/$$model.m > $$case.m; \
	  deadlock=$(MODEL_DEADLOCK_smu_messages); \
	  [ $$model = smu_lane_pipeline ] && deadlock=$(MODEL_DEADLOCK_smu_lane_pipeline); \
	  rumur --threads 1 --deadlock-detection $$deadlock --output $$case.c $$case.m > /dev/null || exit 1; \
	  $(MODEL_CC) -o $$case $$case.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$case > $$case.trace 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "error trace" $$case.trace; then \
	    echo "$$name: no failing case found (status $$status)"; exit 1; \
	  fi; \
	  echo "$$name: $$(grep -A 2 'error trace for' $$case.trace | tail -n 1 | sed 's/^\s*//')"; \
	done

# HOST INGRESS ROW BOUNDS
HOST_ROWS_BUILD := build/formal/host_rows
HOST_ROWS_TIMEOUT := 300
HOST_ROWS_SBY = (cd formal && timeout $(HOST_ROWS_TIMEOUT) sby -f -d ../$(HOST_ROWS_BUILD)/$(1) host_rows.sby $(1))
HOST_ROWS_LOG = $(HOST_ROWS_BUILD)/$(1)/logfile.txt

.PHONY: formal-host-rows formal-host-rows-fault

# Yosys cannot read the $time terms of the module's own checks, so the proof
# reads a copy without its CHECKS section. The copy must differ from the RTL by
# removed lines alone.
$(HOST_ROWS_BUILD)/rtl/smu_host_rx.sv: rtl/smu_host_rx.sv
	mkdir -p $(@D)
	sed '/^  \/\/ CHECKS$$/,/^endmodule/{/^endmodule/!d}' $< > $@
	grep -q '^  // CHECKS$$' $<
	! diff $< $@ | grep -q '^>'
	! grep -q 'assert\|property' $@

# The fault copy reads the next row without the wrap after row 4.
$(HOST_ROWS_BUILD)/rtl_fault/smu_host_rx.sv: $(HOST_ROWS_BUILD)/rtl/smu_host_rx.sv
	mkdir -p $(@D)
	sed "s/^\(  assign next_row *= \)row_after(read_row);/\1read_row + 4'd1;/" $< > $@
	[ "$$(diff $< $@ | grep -c '^>')" -eq 1 ]

formal-host-rows: $(HOST_ROWS_BUILD)/rtl/smu_host_rx.sv
	$(call HOST_ROWS_SBY,prove) > /dev/null || { tail -n 30 $(call HOST_ROWS_LOG,prove); echo "host rows: proof failed"; exit 1; }
	grep -q 'DONE (PASS, rc=0)' $(call HOST_ROWS_LOG,prove)
	grep -q 'successful proof by k-induction' $(call HOST_ROWS_LOG,prove)
	$(call HOST_ROWS_SBY,cover) > /dev/null || { tail -n 30 $(call HOST_ROWS_LOG,cover); echo "host rows: cover failed"; exit 1; }
	grep -q 'reached cover statement .*read_last_row' $(call HOST_ROWS_LOG,cover)
	grep -h 'Temporal induction successful\|summary: Elapsed clock\|reached cover\|DONE' \
	  $(call HOST_ROWS_LOG,prove) $(call HOST_ROWS_LOG,cover)

# Passes only when the base case fails on the next row bound. An error, an
# unknown result or a time-out fails the target.
formal-host-rows-fault: $(HOST_ROWS_BUILD)/rtl_fault/smu_host_rx.sv
	status=0; $(call HOST_ROWS_SBY,fault) > /dev/null || status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q 'DONE (FAIL, rc=2)' $(call HOST_ROWS_LOG,fault) \
	   || ! grep -q 'failed assertion .*next_row_bound' $(call HOST_ROWS_LOG,fault); then \
	  tail -n 30 $(call HOST_ROWS_LOG,fault); echo "host rows fault: no failure of next_row_bound (sby exit $$status)"; exit 1; \
	fi
	grep -h 'failed assertion\|summary: Elapsed clock\|DONE' $(call HOST_ROWS_LOG,fault)
