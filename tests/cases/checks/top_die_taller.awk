# Raise the top's north die edge by 2 um, widening the north channel
$1 == "DIEAREA" { $8 = $8 + 2000 }
{ print }
