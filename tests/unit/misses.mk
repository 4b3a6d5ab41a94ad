# checks that still fail on the present design, as +misses=NAME,... from tests/unit/misses
unit_misses = $(shell awk -F'|' '$$1 ~ /^ *$(1) *$$/ { gsub(/ /, "", $$2); printf "%s%s", sep, $$2; sep = "," }' tests/unit/misses)
