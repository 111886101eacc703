# view and flat figures of each port arc side by side, in ns; setup_hold rows give setup and hold,
# clock_to_output rows the latest and earliest delay
/^arc / {
  key = $4 " " $5
  first[$2, key] = $6
  second[$2, key] = $7
  if (!(key in keys)) {
    keys[key] = 1
    order[++count] = key
  }
}

END {
  printf "%-18s %-16s %8s %8s %8s %8s %8s %8s\n", "port", "arc", "view", "flat", "diff", "view", "flat", "diff"
  for (row = 1; row <= count; row++) {
    key = order[row]
    if (!(("model", key) in first) || !(("flat", key) in first)) {
      print "port arcs: " key " lacks a view or flat figure" > "/dev/stderr"
      failed = 1
      continue
    }
    split(key, part, " ")
    printf "%-18s %-16s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f\n", part[1], part[2],
      first["model", key], first["flat", key], first["flat", key] - first["model", key],
      second["model", key], second["flat", key], second["flat", key] - second["model", key]
    rows++
  }
  if (rows != expected) {
    print "port arcs: " rows + 0 " arcs, not " expected > "/dev/stderr"
    failed = 1
  }
  exit failed
}
