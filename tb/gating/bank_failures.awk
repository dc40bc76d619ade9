# failures of each kind of bank condition, names in the order first seen
BEGIN {
  split(except, names_excepted, " ")
  for (n in names_excepted) excepted[names_excepted[n]] = 1
}

$1 == "gating" && $2 == "bank" {
  name = $3
  if (!(name in failures)) {
    order[++names] = name
    failures[name] = 0
  }
  for (i = 4; i < NF; i += 2) {
    if ($i == "failures") failures[name] += $(i + 1)
  }
}

END {
  missed = 0
  for (n = 1; n <= names; n++) {
    name = order[n]
    printf "  %-58s failures %8d\n", name, failures[name]
    if (failures[name] == 0 && !(name in excepted)) missed++
  }
  if (names == 0) {
    print "  no bank lines in the logs"
    exit 1
  }
  if (missed > 0) {
    print "  " missed " kinds without a failure"
    exit 1
  }
}
