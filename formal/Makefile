# Murphi models of the migration link and the accumulate pipeline

BUILD := $(abspath $(CURDIR)/../build/formal)
RUMUR_FLAGS := --threads 4 --deadlock-detection off
CFLAGS := -O2 -mcx16 -march=x86-64
LDLIBS := -lpthread
MODELS := link pipeline

.PHONY: all selftest clean $(addprefix run-,$(MODELS))

all: $(addprefix run-,$(MODELS))

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< $(LDLIBS)

$(addprefix run-,$(MODELS)): run-%: $(BUILD)/%
	timeout 300 $< > $(BUILD)/$*.log || { tail -n 60 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep 'states,' $(BUILD)/$*.log

# Planted faults
# Each copy must fail with its own message, so a copy that breaks for
# another reason does not count as caught.
FAULTS := grant-delay early-placing no-bypass-two stale-bypass-two discard-ignores-leave

grant-delay.model := link
grant-delay.edit := s/^  NI_GRANT_DELAY: 16;/  NI_GRANT_DELAY: 2;/
grant-delay.expect := credit pulse into our end in reset after rst_n rose

early-placing.model := link
early-placing.edit := s/((sequencer = RELEASED & !leavers_left()) | sequencer = LOADING)/(sequencer = RELEASED | sequencer = LOADING)/
early-placing.expect := overflow raised while a leaver is still to be read

no-bypass-two.model := pipeline
no-bypass-two.edit := s/elsif holds_slot(p.w2, p.a.slot) then/elsif false then/
no-bypass-two.expect := drained sums match the reference" failed

stale-bypass-two.model := pipeline
stale-bypass-two.edit := s/^  pipe\[c\].w2 := p.w;/  if p.w.valid then pipe[c].w2 := p.w; end;/
stale-bypass-two.expect := drained sums match the reference" failed

discard-ignores-leave.model := pipeline
discard-ignores-leave.edit := s/if !free\[s\] & !leave\[s\] then/if !free[s] then/
discard-ignores-leave.expect := packet in flight to an arrival slot

selftest: $(addprefix selftest-,$(FAULTS))

.PHONY: $(addprefix selftest-,$(FAULTS))

$(addprefix selftest-,$(FAULTS)): selftest-%: | $(BUILD)
	sed -e '$($*.edit)' $($*.model).m > $(BUILD)/fault-$*.m
	! cmp -s $($*.model).m $(BUILD)/fault-$*.m
	rumur $(RUMUR_FLAGS) --quiet --output $(BUILD)/fault-$*.c $(BUILD)/fault-$*.m
	cc $(CFLAGS) -o $(BUILD)/fault-$* $(BUILD)/fault-$*.c $(LDLIBS)
	! timeout 300 $(BUILD)/fault-$* > $(BUILD)/fault-$*.log
	grep -q '$($*.expect)' $(BUILD)/fault-$*.log
	grep -m 1 -E 'failed|violated' $(BUILD)/fault-$*.log

clean:
	rm -rf $(BUILD)
