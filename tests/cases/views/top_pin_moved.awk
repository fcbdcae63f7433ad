# Move the abstract's desc0_valid pin one track pitch along the west edge
$0 == "  PIN desc0_valid" { inside = 1 }
inside && $1 == "RECT" {
  $3 = sprintf("%.3f", $3 + 1.08)
  $5 = sprintf("%.3f", $5 + 1.08)
  $0 = "        " $0
  inside = 0
}
{ print }
