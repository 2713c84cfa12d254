# Output removal for an equivalence copy

$1 == "module" && $2 ~ "^" top "([ \t(]|$)" { header = 1 }

# Drop the port from the header
header {
  gsub(port "[ \t]*,[ \t]*", "")
  gsub(",[ \t]*" port "[ \t]*\\)", ")")
  if ($0 ~ /\)[ \t]*;/) header = 0
  print
  next
}

# Declare it as a wire, so that the cells that drive it stay connected
$0 ~ "^[ \t]*output[ \t]*(\\[[^]]*\\])?[ \t]*" port "[ \t]*;" { sub(/output/, "wire") }

{ print }
