# Give chain 3 one flop more in the header of a scan chain description
$1 == "3" && NF == 3 && $3 ~ /^[0-9]+$/ { printf "%-6d %-9s %7d\n", $1, $2, $3 + 1; next }
{ print }
