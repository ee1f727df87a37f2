# database reads: laypnr runs one OpenROAD script of scripts/ on a database
# $(1) script, $(2) database, $(3) log
read_database = DATABASE=$(2) laypnr -exit -no_init -no_splash -threads $(THREADS) $(1) > $(3) 2>&1

# gate-level simulation: poppy in four states, without the cells' timing
# $(1) sources, $(2) top, $(3) plusargs, $(4) log
gate_sim = poppy sim $(1) --top $(2) --seed 1 -nospecify --threads $(THREADS) --build-threads $(THREADS) $(3) > $(4) 2>&1

# equivalence: gatesyn writes the RTL as the reference, without the scan outputs that the RTL ties low
# $(1) folder of the inputs
equiv_reference = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	--findings $(1)/findings.txt -o $(1)/ref.v $(RTL_FILES)

# the job of tools/equiv_job.yaml, with the libraries, clocks and threads filled in
# $(1) job file
equiv_job = sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBRARIES@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
	-e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(CLOCK_PORTS),'$(clock)'))|" -e "s|@THREADS@|$(THREADS)|" \
	tools/equiv_job.yaml > $(1)

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder with
# the inputs in in/; only exit 0 is a proof, 1 a difference, and every other code no answer
# $(1) folder of the job
equiv_check = (cd "$$(readlink -f $(1))" && eqcheck --config job.yaml > check.log 2>&1; status=$$?; \
	grep -h 'Verdict:' check.log | sed 's/.*Verdict: /equivalence: /'; exit $$status)
