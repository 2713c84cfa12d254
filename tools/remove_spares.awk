# Unused spares out of an equivalence copy

# The job's ignored_cells matches library cell names only, so spares are dropped here by
# instance name. A spare whose output drives a net is in use, and stays with its tie cells.
function flush() {
  if (statement != "" && statement !~ /\.(Y|QN|Q|H|L|CON|SN)\(/) {
    dropped++
  } else if (statement != "") {
    printf "%s", statement
  }
  statement = ""
  open_statement = 0
}

BEGIN { dropped = 0 }

!open_statement && $0 ~ "^[ \t]*[A-Za-z0-9_]+[ \t]+" prefix "[A-Za-z0-9_]*[ \t]*\\(" {
  open_statement = 1
}

open_statement {
  statement = statement $0 "\n"
  if ($0 ~ /\);[ \t]*$/) flush()
  next
}

{ print }

END {
  flush()
  printf "equiv: %d unused spare cells named %s* left out of the copy\n", dropped, prefix > "/dev/stderr"
}
