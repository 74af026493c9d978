/^ *cell \(/ { analog = /sg13g2_IOPadAnalog/ }
analog && /timing \(\) \{/ { skip = 1; depth = 0 }
skip {
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth == 0) skip = 0
  next
}
{ print }
