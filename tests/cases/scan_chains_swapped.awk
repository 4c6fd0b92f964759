# Swap the tenth and eleventh flops of chain 5 in a scan chain description
/^chain 5 \(/ { inside = 1; position = 0; print; next }
/^chain [0-9]+ \(/ || /^left off/ { inside = 0 }
inside && /^  [^ ]/ {
  position++
  if (position == 10) { held = $0; next }
  if (position == 11) { print; print held; next }
}
{ print }
