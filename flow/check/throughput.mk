# write rate of the workload run under other read conditions, outside CI
THROUGHPUT := build/throughput
THROUGHPUT_DESIGN := designs/pavonite_rce-base.json
THROUGHPUT_JOBS := 3

# plusargs of each case, after +test=workload
THROUGHPUT_CASES := workload unaligned_source latency_100 latency_109 latency_110 latency_150 latency_250 r_gap_10 latency_6
throughput_workload :=
throughput_unaligned_source := +copies=4 +source_offset=8
throughput_latency_100 := +read_latency_min=100 +read_latency_max=100
throughput_latency_109 := +read_latency_min=109 +read_latency_max=109
throughput_latency_110 := +read_latency_min=110 +read_latency_max=110
throughput_latency_150 := +read_latency_min=150 +read_latency_max=150
throughput_latency_250 := +read_latency_min=250 +read_latency_max=250
throughput_r_gap_10 := +r_gap_percent=10 +read_latency_min=10 +read_latency_max=60
throughput_latency_6 := +read_latency_min=6 +read_latency_max=6

# $(call throughput_case,NAME): one run and its line in figures.txt
throughput_case = $(THROUGHPUT)/obj/bench +verilator+quiet +test=workload $(throughput_$(1)) +period_ns=$$period \
  >$(THROUGHPUT)/$(1).log 2>&1; \
  awk -v name=$(1) -f flow/check/throughput_figures.awk $(THROUGHPUT)/$(1).log >>$(THROUGHPUT)/figures.txt || status=1;

# The bench's initial process becomes about 20 MB of C++ in one file, on which gcc takes over 40
# minutes at the default -Os, so the model is compiled without optimization.
.PHONY: throughput-figures
throughput-figures:
	@mkdir -p $(THROUGHPUT)
	@printf '%s\n' 'module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);' \
	  '  asap7_icg model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));' 'endmodule' \
	  'module AND4x1_ASAP7_75t_R (input A, input B, input C, input D, output Y);' \
	  '  assign Y = A & B & C & D;' 'endmodule' \
	  >$(THROUGHPUT)/clock_gate_cells.sv
	@design=$(THROUGHPUT_DESIGN); \
	models=(tb/asap7_icg.sv $(THROUGHPUT)/clock_gate_cells.sv); \
	for macro in $$(jq -r '.macros[]' $$design); do \
	  if [ -f tb/$$macro.sv ]; then models+=(tb/$$macro.sv); fi; done; \
	verilator --binary --timing -j $(THROUGHPUT_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale "$$(jq -r '.bench.timescale' $$design)" \
	  $$(jq -r '(.defines + .bench.defines)[] | "-D" + .' $$design) \
	  -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O0' \
	  --top-module "$$(jq -r '.bench.top' $$design)" --Mdir $(THROUGHPUT)/obj -o bench \
	  "$${models[@]}" $$(jq -r '.files[], .bench.files[]' $$design) >$(THROUGHPUT)/build.log 2>&1 \
	  || { tail -n 20 $(THROUGHPUT)/build.log; echo "the bench did not build, see $(THROUGHPUT)/build.log"; false; }
	@period=$$(jq -r '.clocks[0].period_ns' $(THROUGHPUT_DESIGN)); status=0; \
	printf '%-16s %-76s %6s %6s %18s %12s %14s %19s\n' case conditions B C write_rate_vs_plan first_R_to_W longest_R_to_W longest_R_skid_wait \
	  >$(THROUGHPUT)/figures.txt; \
	$(foreach name,$(THROUGHPUT_CASES),$(call throughput_case,$(name))) \
	cat $(THROUGHPUT)/figures.txt; exit $$status
