# four-state runs of the final netlists and the RTL for the own sign-off checks; the check script
# fills in {files} (a file list) and {top}
KNOWN_RESET_SIM = poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 -nospecify -f {files} --top {top} --seed 1
