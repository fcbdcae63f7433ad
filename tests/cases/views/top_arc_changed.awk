# Add 50 ps to the setup constraint of verdict_ready for a rising input
function later(text,   result) {
  result = ""
  while (match(text, /-?[0-9]+(\.[0-9]+)?/)) {
    result = result substr(text, 1, RSTART - 1) sprintf("%.2f", substr(text, RSTART, RLENGTH) + 50)
    text = substr(text, RSTART + RLENGTH)
  }
  return result text
}
/pin\("verdict_ready"\)/ { pin = 1 }
pin && /timing_type : setup_rising;/ { setup = 1 }
setup && /rise_constraint\(/ { print; table = 1; next }
table && /}/ { table = 0; setup = 0; pin = 0 }
table { $0 = later($0) }
{ print }
