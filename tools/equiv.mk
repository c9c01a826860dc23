EQUIV_THREADS ?= 4

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(1)))

# $(call equiv_reference,top,rtl files,libraries,outputs left out,job folder)
define equiv_reference
rm -rf $(5) && mkdir -p $(5)/in
$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(4)) --threads $(EQUIV_THREADS) \
  --findings $(5)/in/reference.findings -o $(5)/in/reference.v $(2) > $(5)/reference.log 2>&1 \
  || { tail -20 $(5)/reference.log; exit 1; }
@! grep -Ev '^(wire|memory|module|file|box) |^warning the output .* is left out$$' $(5)/in/reference.findings \
  || echo "$(5): findings of the reference, above"
endef

# $(call equiv_layout_netlist,database,netlist)
define equiv_layout_netlist
ODB_FILE=$(1) VERILOG_FILE=$(2) $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit $(FLOW_HOME)/scripts/write_verilog.tcl \
  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# The checker's copy of a netlist. Instances without a single connection
# (taps, fill) have no Liberty model and no logic. They are left out here, so
# that the checker can run under no_guess and drops nothing by itself. Each
# output that the reference leaves out becomes a wire.
# $(call equiv_netlist,netlist,outputs left out,job folder)
define equiv_netlist
perl -ne 'print unless /^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$$/' $(1) \
  | perl -0777 -pe 'my %gone = map { $$_ => 1 } qw($(2)); \
      s{^(module\s+\S+\s*\()(.*?)(\);)}{$$1 . join(",", grep { !$$gone{(/(\S+)/)[0]} } split(/,/, $$2)) . $$3}sme; \
      for my $$port (sort keys %gone) { s{^(\s*)output(\s+\[\d+:\d+\])?\s+\Q$$port\E;}{$$1wire$$2 $$port;}m or die "no output $$port\n" }' \
  > $(3)/in/netlist.v
endef

# With several clocks the control rule is off, as the checker requires.
# $(call equiv_job,job folder,top,libraries,clocks,constants,hints,budget in s)
define equiv_job
@test $(words $(realpath $(3))) = $(words $(3)) || { echo "$(1): a library is missing"; exit 1; }
cp -r $(6) $(1)/in/stages
printf '%s\n' \
  'input_paths:' \
  '  - ["in/reference.v", "in/reference.v.boxes"]' \
  '  - ["in/netlist.v", "in/reference.v.boxes"]' \
  'verilog_design1_top: $(2)' \
  'verilog_design2_top: $(2)' \
  'liberty_files: [$(call equiv_list,$(patsubst %,"%",$(realpath $(3))))]' \
  'mode: replace' \
  'golden_x: dont_care' \
  'coarse_cells: true' \
  'no_guess: true' \
  'clock: [$(call equiv_list,$(4))]' \
  $(if $(strip $(5)),'constants: {$(subst =,: ,$(call equiv_list,$(5)))}') \
  $(if $(word 2,$(4)),'control_rule: off') \
  'hints: ["in/stages"]' \
  'threads: $(EQUIV_THREADS)' \
  'budget_wall_s: $(7)' \
  'report_json: report.json' \
  'log_file: eqcheck.log' \
  > $(1)/job.yaml
endef

# An x of the RTL may be any value in the netlist. The moving average reads
# its reciprocal table at a member count that never exceeds 5 from a 3-bit
# count, whose values 6 and 7 read x, and synthesis fills them freely; with
# golden_x: free the partition's proof stayed inconclusive on those registers.

# The checker refuses a path through a link, and build/ is one, so it runs
# in the physical folder. Only exit 0 is a proof: 1 is a difference, 2 no
# answer within the budget.
# $(call equiv_run,job folder,expected exit code)
define equiv_run
cd -P $(1) && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
@grep -m1 'Verdict:' $(1)/run.log || { tail -20 $(1)/run.log; echo "$(1): no verdict"; exit 1; }
@grep -o '"resources":{[^}]*}' $(1)/report.json | tr -d '"{}' | sed 's/^resources://; s/,/ /g'
@test "$$(cat $(1)/exit_code)" = $(2) || { echo "$(1): exit $$(cat $(1)/exit_code), not $(2)"; exit 1; }
endef

# The same job on a copy of its netlist in which the first cell whose name
# begins so gets the other beginning (XOR2x2_ASAP7_75t_R to XNOR2x2_..),
# to see the check fail once. It passes on exit 1 alone.
# $(call equiv_fault,job folder,cell name start,replacement)
define equiv_fault
@test -f $(1)/job.yaml || { echo "$(1): no job, the proof comes first"; exit 1; }
rm -rf $(1)_fault && mkdir -p $(1)_fault && cp -al $(1)/in $(1)_fault/in && cp $(1)/job.yaml $(1)_fault/
rm $(1)_fault/in/netlist.v
perl -pe 'if (!$$done && s/^(\s*)$(2)(\S*\s)/$$1$(3)$$2/) { $$done = 1; print STDERR "changed: $$_" } \
  END { die "no instance of $(2)\n" unless $$done }' $(1)/in/netlist.v > $(1)_fault/in/netlist.v
$(call equiv_run,$(1)_fault,1)
endef
