# ============================================================================
# equiv.mk
# Equivalence of a layout netlist against the RTL
# ============================================================================

EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 300
EQUIV_TIMEOUT ?= 420

comma := ,
empty :=
space := $(empty) $(empty)

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

# $(1) work folder, $(2) design, $(3) RTL files, $(4) black boxes,
# $(5) Liberty files
define equiv_reference
	mkdir -p $(1)/in
	$(SYNTH) ref --top $(2) $(addprefix --blackbox ,$(4)) $(addprefix --lib ,$(5)) \
	  --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) \
	  2>&1 | tee $(1)/ref.log
endef

# ----------------------------------------------------------------------------
# Job and run
# ----------------------------------------------------------------------------

# $(1) work folder holding in/ref.v and in/netlist.v, $(2) design,
# $(3) Liberty files, $(4) synthesis stages, $(5) exit status that passes
#
# The tool refuses inputs reached through a symbolic link or lying in its
# working folder, so it runs in the physical path with its inputs in in/.
# Exit 2 (no answer) and a time-out count as failures.
define equiv_run
	rm -rf $(1)/in/stages
	cp -r $(4) $(1)/in/stages
	sed -e 's|@DESIGN@|$(2)|g' \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(lib)'))|" \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    -e 's|@WALL_S@|$(EQUIV_WALL_S)|' \
	    tools/equiv_job.yaml > $(1)/job.yaml
	@cd -P $(1); \
	status=0; \
	start=$$(date +%s); \
	timeout $(EQUIV_TIMEOUT) $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h 'Verdict:' run.log || tail -n 20 run.log; \
	echo "equivalence $(2) in $(1): exit $$status after $$(( $$(date +%s) - start )) s, $(5) expected"; \
	test $$status -eq $(5)
endef
