# ============================================================================
# gate_area.awk : gate area on LEF input pins that state none
# ============================================================================

# pins are held back until their end, then written with the gate area after
# the direction if the pin is an input without one
/^[ \t]*PIN / {
  in_pin = 1
  name = $2
  count = 0
  input = 0
  stated = 0
}

in_pin {
  lines[++count] = $0
  if ($0 ~ /DIRECTION INPUT/) {
    input = 1
  }
  if ($0 ~ /ANTENNAGATEAREA/) {
    stated = 1
  }
  if ($1 == "END" && $2 == name) {
    for (i = 1; i <= count; i++) {
      print lines[i]
      if (input && !stated && lines[i] ~ /DIRECTION INPUT/) {
        print "      ANTENNAGATEAREA " area " ;"
      }
    }
    in_pin = 0
  }
  next
}

{
  print
}
