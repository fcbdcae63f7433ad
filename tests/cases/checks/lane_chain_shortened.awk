# Record chain 0 one flop shorter than it was stitched
$1 == "chain" && $2 == 0 { $4 = $4 - 1 }
{ print }
