# Bad input for make procedure-check, applied to the scan flush trace: after the first edge every
# scan input changes 6.25 ns before its group's next edge instead of 6.25 ns after its last one
$2 == "clk_core" && $3 == 1 { started = 1 }
started && $2 ~ /^rx[ab]_link[0-3]\[0\]$/ { $1 = sprintf("%.3f", $1 + 37.5) }
{ print }
