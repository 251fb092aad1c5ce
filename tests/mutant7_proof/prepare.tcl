# Writes the proof copies of rrd_tracker into a folder: tclsh prepare.tcl RTL_FILE OUT VARIANT
# VARIANT is mutant7 (fresh_head_select without reset) or changed (fresh_head_select loaded from
# the present head, which changes the outputs).

lassign $argv source out variant

set handle [open $source]
set text [read $handle]
close $handle

proc replace_once {text old new what} {
  set count [regsub -all -- [string map {\\ \\\\ ( \\( ) \\) [ \\[ ] \\] . \\. * \\* + \\+ ? \\? | \\| ^ \\^ $ \\$ \{ \\\{ \} \\\}} $old] $text $new text]
  if {$count != 1} {
    puts stderr "prepare: $what matched $count times, expected once"
    exit 1
  }
  return $text
}

# GATED CLOCKS AS ENABLES
# The proof steps every register on clk, so each register behind a clock gate loads on its
# gate's enable instead. The same rewrite goes into both copies.
set text [replace_once $text "always_ff @(posedge entry_clk) begin" \
  "always_ff @(posedge clk) if (entry_write\[e\] || scan_en) begin" "entry clock gate"]
set text [replace_once $text "always_ff @(posedge fill_clk) begin" \
  "always_ff @(posedge clk) if (bind_read_valid || queue_grant || direct_grant || scan_en) begin" "fill clock gate"]

# The allocation assertion holds only with the lookup's own credit, which the miter does not model.
set text [replace_once $text "assert (!decision_valid || free_any);" "" "allocation assertion"]

set handle [open [file join $out tracker_original.sv] w]
puts -nonewline $handle $text
close $handle

# MUTATED COPY
set text [replace_once $text "module rrd_tracker" "module rrd_tracker_mutant" "module name"]
switch -- $variant {
  mutant7 {
    set text [replace_once $text "      fresh_head_select   <= '0;\n" "" "reset of fresh_head_select"]
    set text [replace_once $text "      fresh_head_select <= ENTRIES'(1) << fresh_head_next;\n" "" "load of fresh_head_select"]
    set text [replace_once $text "  // REQUEST READ STAGE\n" \
      "  always_ff @(posedge clk) begin\n    fresh_head_select <= ENTRIES'(1) << fresh_head_next;\n  end\n\n  // REQUEST READ STAGE\n" \
      "request read stage"]
  }
  changed {
    set text [replace_once $text "      fresh_head_select <= ENTRIES'(1) << fresh_head_next;\n" \
      "      fresh_head_select <= ENTRIES'(1) << fresh_head;\n" "load of fresh_head_select"]
  }
  default {
    puts stderr "prepare: unknown variant $variant"
    exit 1
  }
}

set handle [open [file join $out tracker_mutant.sv] w]
puts -nonewline $handle $text
close $handle
