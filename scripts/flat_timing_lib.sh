#!/bin/sh
set -e
stock=$1
copy=$2
mkdir -p "$(dirname "$copy")"

gzip -cdf "$stock" > "$copy.stock"

# when lines of the clock gates' timing groups
awk '
  /^[ \t]*cell[ \t]*\(/ { gate = ($0 ~ /^[ \t]*cell[ \t]*\([ \t]*"?ICG/) }
  {
    line = $0
    opened = gsub(/\{/, "{", line)
    closed = gsub(/\}/, "}", line)
    if (gate && depth > 0 && group[depth] == "timing" && $0 ~ /^[ \t]*when[ \t]*:/) {
      next
    }
    name = $0
    sub(/^[ \t]*/, "", name)
    sub(/[ \t]*\(.*$/, "", name)
    for (i = 0; i < opened; i++) {
      group[++depth] = name
    }
    depth -= closed
    print
  }
' "$copy.stock" > "$copy.edited"

# every change must be a removed when line inside a clock gate
diff "$copy.stock" "$copy.edited" > "$copy.diff" && status=0 || status=$?
[ $status -le 1 ]
awk -v stock="$copy.stock" '
  BEGIN {
    while ((getline text < stock) > 0) {
      number++
      if (text ~ /^[ \t]*cell[ \t]*\(/) {
        gate = (text ~ /^[ \t]*cell[ \t]*\([ \t]*"?ICG/)
      }
      in_gate[number] = gate
    }
  }
  /^[0-9]+(,[0-9]+)?d[0-9]+$/ {
    split($0, range, /[,d]/)
    last = ($0 ~ /,/) ? range[2] : range[1]
    for (line = range[1]; line <= last; line++) {
      if (!in_gate[line]) {
        print "line " line " lies outside the clock gates"
        bad++
      }
    }
    next
  }
  /^< [ \t]*when[ \t]*:/ { removed++; next }
  { print "unexpected change: " $0; bad++ }
  END {
    if (removed == 0) {
      print "no when line was removed"
      bad++
    }
    if (bad) {
      exit 1
    }
    print removed
  }
' "$copy.diff" > "$copy.check" || {
  head -n 10 "$copy.check" | sed "s|^|$stock: |" >&2
  exit 1
}

mv "$copy.edited" "$copy"
echo "$copy: $(cat "$copy.check") when lines removed from the clock gates' timing groups"
rm -f "$copy.stock" "$copy.diff" "$copy.check"
