/^workload: [0-9]+ copies/ {
  conditions = substr($0, 11)
}

/^FIGURE write_beats / { beats = $3 }
/^FIGURE write_window_cycles / { cycles = $3 }
/^FIGURE q_lanes / { lanes = $3 }
/^FIGURE read_to_write_first_cycles / { first_read_to_write = $3 }
/^FIGURE read_to_write_max_cycles / { read_to_write = $3 }
/^FIGURE read_skid_wait_max_cycles / { skid_wait = $3 }

# the simulator's own line after $finish
/^- .*: Verilog \$finish$/ { next }

{ last = $0 }

END {
  if (last != "BENCH PASS") {
    printf "%s: the run did not end with BENCH PASS, see %s\n", name, FILENAME > "/dev/stderr"
    exit 1
  }
  if (beats == "" || cycles == "" || lanes == "" || first_read_to_write == "" || read_to_write == "" || skid_wait == "") {
    printf "%s: FIGURE lines missing, see %s\n", name, FILENAME > "/dev/stderr"
    exit 1
  }
  rate = beats * (1024 * 32 / lanes + 256) / (1280 * cycles)
  printf "%-16s %-76s %6d %6d %18.3f %12d %14d %19d\n", name, conditions, beats, cycles, rate, first_read_to_write, read_to_write, skid_wait
}
