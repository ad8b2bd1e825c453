# Protocol models of the slice's miss handling (release 1.0) and of the flush with re-dirty (release 1.1), run outside CI

MODEL_OUT := build/model
MODEL11_OUT := build/model11
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CHECK = MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) model/check.sh
MODEL_MESSAGES := model/l2pc_messages.m
MODEL_PIPELINE := model/l2pc_pipeline.m
MODEL11_MESSAGES := model/l2pc_messages_11.m
MODEL11_PIPELINE := model/l2pc_pipeline_11.m

.PHONY: model model10 model11 model-install

model-install:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

# Both releases run even if the first fails, and make fails if either does.
model: model-install
	@status=0; \
	$(MAKE) --no-print-directory model10 || status=1; \
	$(MAKE) --no-print-directory model11 || status=1; \
	exit $$status

# Each broken variant is one edited line and must give a counterexample that names the expected check.
model10: model-install
	@mkdir -p $(MODEL_OUT)
	@rm -f $(MODEL_OUT)/summary.txt
	-$(MODEL_CHECK) messages $(MODEL_MESSAGES) $(MODEL_OUT)
	-$(MODEL_CHECK) messages-double-allocation $(MODEL_MESSAGES) $(MODEL_OUT) \
	  's/^  e := FindMiss(line);$$/  e := ENTRIES;/' 'one miss entry a line'
	-$(MODEL_CHECK) messages-update-not-written $(MODEL_MESSAGES) $(MODEL_OUT) \
	  's/^    data := request\[r\]\.value;$$/    data := data;/' 'lookup returned a value other than the last update|flush leaves DRAM with the last written data'
	-$(MODEL_CHECK) messages-read-before-write $(MODEL_MESSAGES) $(MODEL_OUT) \
	  's/^  if WriteOutstanding(line) then$$/  if false then/' 'line read while a write of it is outstanding'
	-$(MODEL_CHECK) messages-writeback-buffer-unchecked $(MODEL_MESSAGES) $(MODEL_OUT) \
	  's/^  return (writeback\.valid \& writeback\.line = line) | (pending\.valid \& pending\.line = line);$$/  return pending.valid \& pending.line = line;/' 'lookup returned a value other than the last update'
	-$(MODEL_CHECK) messages-targets-reversed $(MODEL_MESSAGES) $(MODEL_OUT) \
	  's/^    for i := 0 to TARGETS - 1 do$$/    for i := TARGETS - 1 to 0 by -1 do/' 'request executed ahead of an earlier request'
	-$(MODEL_CHECK) messages-error-fill-installed $(MODEL_MESSAGES) $(MODEL_OUT) \
	  's/^    if miss\[e\]\.failed then$$/    if false then/' 'lookup returned a value other than the last update'
	-$(MODEL_CHECK) messages-reset-keeps-reads $(MODEL_MESSAGES) $(MODEL_OUT) \
	  '/rule "core reset"/,/endruleset/s/^      dram_read\[e\] := false;$$/      dram_read[e] := dram_read[e];/' 'read ID reused while outstanding'
	-$(MODEL_CHECK) messages-fill-behind-retry $(MODEL_MESSAGES) $(MODEL_OUT) \
	  's/^    miss\[e\]\.state = FILLED$$/    miss[e].state = FILLED \& retry_count = 0/' 'every request is answered'
	-$(MODEL_CHECK) messages-flush-without-write $(MODEL_MESSAGES) $(MODEL_OUT) \
	  '/rule "flush line"/,/endruleset/s/^    writeback\.valid := true;$$/    writeback.valid := false;/' 'flush leaves DRAM with the last written data'
	-$(MODEL_CHECK) messages-write-error-forgotten $(MODEL_MESSAGES) $(MODEL_OUT) \
	  's/^        cache\[w\]\.dirty := true;$$/        cache[w].dirty := false;/' 'flush leaves DRAM with the last written data'
	-$(MODEL_CHECK) pipeline $(MODEL_PIPELINE) $(MODEL_OUT)
	-$(MODEL_CHECK) pipeline-no-miss-bypass $(MODEL_PIPELINE) $(MODEL_OUT) \
	  's/^    if s4\.kind = REQUEST \& s4\.outcome = ALLOCATE \& s4\.line = line then$$/    if false then/' 'second miss entry for one line'
	-$(MODEL_CHECK) pipeline-request-in-fill-gap $(MODEL_PIPELINE) $(MODEL_OUT) \
	  '/^function RequestSlot/,/^end;/s/^    return false;$$/    return true;/' 'hit on a way whose line is not yet written'
	-$(MODEL_CHECK) pipeline-handover-to-cached-line $(MODEL_PIPELINE) $(MODEL_OUT) \
	  's/^      if !InTags(line) \& FindMiss/      if FindMiss/' 'miss entry allocated for a cached line'
	-$(MODEL_CHECK) pipeline-fill-behind-retry $(MODEL_PIPELINE) $(MODEL_OUT) \
	  's/^  if fill_phase != IDLE | writeback\.valid then$$/  if fill_phase != IDLE | writeback.valid | retry_count > 0 then/' 'every request is answered'
	-$(MODEL_CHECK) pipeline-no-write-bypass $(MODEL_PIPELINE) $(MODEL_OUT) \
	  's/^      incoming\.refs := s4\.refs;$$/      incoming.refs := refs;/' 'from serial execution'
	-$(MODEL_CHECK) pipeline-miss-wins-over-hit $(MODEL_PIPELINE) $(MODEL_OUT) \
	  's/^    elsif hit != WAYS then$$/    elsif hit != WAYS \& e = ENTRIES then/' 'merge into an entry at its release'
	@echo; cat $(MODEL_OUT)/summary.txt
	@test $$(grep -c -E ' (pass|caught) ' $(MODEL_OUT)/summary.txt) -eq 18

model11: model-install
	@mkdir -p $(MODEL11_OUT)
	@rm -f $(MODEL11_OUT)/summary.txt
	-$(MODEL_CHECK) messages11 $(MODEL11_MESSAGES) $(MODEL11_OUT)
	-$(MODEL_CHECK) messages11-redirty-starts-pass $(MODEL11_MESSAGES) $(MODEL11_OUT) \
	  '/rule "re-dirty"/,/endruleset/s/^      cache\[SetOf(line)\]\[w\]\.dirty := true;$$/      cache[SetOf(line)][w].dirty := true; DirtyWrite(SetOf(line));/' 'flush took more passes than its late writes allow'
	-$(MODEL_CHECK) messages11-walk-stays-in-set $(MODEL11_MESSAGES) $(MODEL11_OUT) \
	  's/^    next := set \* WAYS + v + 1;$$/    next := set * WAYS;/' 'walk moved back within a pass'
	-$(MODEL_CHECK) messages11-install-without-again $(MODEL11_MESSAGES) $(MODEL11_OUT) \
	  's/^    if TargetsUpdate() then$$/    if false then/' 'flush without write errors leaves DRAM with the last update'
	-$(MODEL_CHECK) messages11-again-strictly-behind $(MODEL11_MESSAGES) $(MODEL11_OUT) \
	  's/^  elsif set <= pointer \/ WAYS then$$/  elsif set < pointer \/ WAYS then/' 'flush without write errors leaves DRAM with the last update'
	-$(MODEL_CHECK) messages11-marked-slot-matches $(MODEL11_MESSAGES) $(MODEL11_OUT) \
	  's/^    miss\.wait\[s\] := OpenWrite(s, line);$$/    miss.wait[s] := slot[s].state != EMPTY \& slot[s].line = line;/' 'a miss waits only for writes not yet answered'
	-$(MODEL_CHECK) messages11-marked-slot-keeps-miss $(MODEL11_MESSAGES) $(MODEL11_OUT) \
	  's/^    if miss\.state != FREE then$$/    if miss.state != FREE \& slot[s].state != MARKED then/' 'a miss waits only for writes not yet answered'
	-$(MODEL_CHECK) messages11-redirty-waits-for-room $(MODEL11_MESSAGES) $(MODEL11_OUT) \
	  's/^    slot\[s\]\.state = MARKED$$/    slot[s].state = MARKED \& Room()/' 'every flush ends'
	-$(MODEL_CHECK) messages11-install-before-redirty $(MODEL11_MESSAGES) $(MODEL11_OUT) \
	  's/^    miss\.state = FILLED \& !RedirtyPending()$$/    miss.state = FILLED/' 'fill installs a copy older than the last update'
	-$(MODEL_CHECK) messages11-error-frees-flush-slot $(MODEL11_MESSAGES) $(MODEL11_OUT) \
	  's/^      if slot\[s\]\.flush then$$/      if false then/' 'a line whose flush write failed is still dirty after the flush|flush without write errors leaves DRAM'
	-$(MODEL_CHECK) pipeline11 $(MODEL11_PIPELINE) $(MODEL11_OUT)
	-$(MODEL_CHECK) pipeline11-redirty-in-fill-gap $(MODEL11_PIPELINE) $(MODEL11_OUT) \
	  's/^  return sequence = IDLE;$$/  return sequence = IDLE | sequence = FILL_MIDDLE \& !slot[candidate].other;/' 're-dirty finds its line other than serial execution'
	-$(MODEL_CHECK) pipeline11-other-set-redirty-in-fill-gap $(MODEL11_PIPELINE) $(MODEL11_OUT) \
	  's/^  return sequence = IDLE;$$/  return sequence = IDLE | sequence = FILL_MIDDLE \& slot[candidate].other;/' 'tag row of another set written back|writeback address taken from another row'
	-$(MODEL_CHECK) pipeline11-redirty-in-flush-gap $(MODEL11_PIPELINE) $(MODEL11_OUT) \
	  's/^  return sequence = IDLE;$$/  return sequence = IDLE | sequence = FLUSH_SECOND;/' 'writeback address taken from another row'
	-$(MODEL_CHECK) pipeline11-redirty-not-written $(MODEL11_PIPELINE) $(MODEL11_OUT) \
	  '/^  case REDIRTY:/,/^  end;/s/^      next\.write := true;$$/      next.write := false;/' 'no write of the register-file row is lost'
	-$(MODEL_CHECK) pipeline11-no-near-bypass $(MODEL11_PIPELINE) $(MODEL11_OUT) \
	  's/^    current := s4\.refs;$$/    current := s3.refs;/' 'reads a re-reference row other than serial execution'
	-$(MODEL_CHECK) pipeline11-no-far-bypass $(MODEL11_PIPELINE) $(MODEL11_OUT) \
	  's/^    current := far_refs;$$/    current := s3.refs;/' 'reads a re-reference row other than serial execution'
	-$(MODEL_CHECK) pipeline11-candidate-keeps-issued-slot $(MODEL11_PIPELINE) $(MODEL11_OUT) \
	  's/^       \& SLOTS - 1 - i != issued then$$/       then/' 're-dirty frees a slot that it does not hold'
	@echo; cat $(MODEL11_OUT)/summary.txt
	@test $$(grep -c -E ' (pass|caught) ' $(MODEL11_OUT)/summary.txt) -eq 18
