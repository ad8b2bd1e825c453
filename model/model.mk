# Protocol models of the slice's miss handling, run outside CI

MODEL_OUT := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CHECK = MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) model/check.sh
MODEL_MESSAGES := model/l2pc_messages.m
MODEL_PIPELINE := model/l2pc_pipeline.m

.PHONY: model model-install

model-install:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

# Each broken variant is one edited line and must give a counterexample that names the expected check.
model: model-install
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
