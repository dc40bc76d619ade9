# lines of one group (kind or sram), names in the order first seen
$1 == "gating" && $2 == group {
  name = $3
  if (!(name in open)) {
    order[++names] = name
    open[name] = 0
    closed[name] = 0
    clocks[name] = ""
  }
  for (i = 4; i < NF; i += 2) {
    if ($i == "clocks") clocks[name] = $(i + 1)
    if ($i == "open") open[name] += $(i + 1)
    if ($i == "closed") closed[name] += $(i + 1)
  }
}

END {
  unused = 0
  for (n = 1; n <= names; n++) {
    name = order[n]
    printf "  %-58s %3s  open %7d  closed %8d\n", name, clocks[name], open[name], closed[name]
    if (open[name] == 0 || closed[name] == 0) unused++
  }
  if (names == 0) {
    print "  no " group " lines in the logs"
    exit 1
  }
  if (unused > 0) {
    print "  " unused " never open or never closed"
    exit 1
  }
}
