#!/bin/sh
# Proves a slice netlist equal to its RTL with scan shift held off: equivalence.sh TOP FILE_LIST NETLIST WORK_DIR
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the
# real work folder with its inputs one folder below.
set -e
top=$1
file_list=$2
netlist=$3
work=$4
root=$(pwd)
mkdir -p "$work/in"
work=$(realpath "$work")
libs=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib* \
          "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* \
          "$FLOW_HOME"/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
          "$FLOW_HOME"/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib)

# Reference without the scan outputs, which only the stitched netlist drives
gatesyn ref --top "$top" $(printf -- '--lib %s ' $libs) --remove-port scan_out \
    -o "$work/in/reference.v" --findings "$work/in/reference.findings" \
    $(sed "s|^|$root/|" "$file_list") > "$work/reference.log" 2>&1

# Netlist copy with scan_out turned into an inner wire
TOP=$top perl -0pe '
    s{(module\s+\Q$ENV{TOP}\E\s*\()(.*?)(\);)}{my ($head, $ports, $tail) = ($1, $2, $3);
        $ports =~ s/\s*\bscan_out\b\s*,// or $ports =~ s/,\s*\bscan_out\b//; "$head$ports$tail"}se;
    s{\boutput(\s+\[[^\]]*\])?\s+scan_out\s*;}{wire$1 scan_out;};
' "$netlist" > "$work/in/netlist.v"

{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: [%s]\n" "$(printf "'%s'\n" $libs | paste -sd, -)"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "threads: 4"
    echo "budget_wall_s: 600"
} > "$work/job.yaml"

# Only a pass leaves equivalence.log, which make takes as the result.
cd "$work"
rm -f equivalence.log
eqcheck --config job.yaml > equivalence.out 2>&1 || { tail -5 equivalence.out; exit 1; }
mv equivalence.out equivalence.log
grep "Verdict" equivalence.log
