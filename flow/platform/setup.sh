#!/bin/sh
# Run-time copy of the ASAP7 platform, without the withdrawn 256x64 SRAM.
# Usage: flow/platform/setup.sh OUTPUT_DIR (for example build/platform/asap7)
set -eu

kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
out="${1:?usage: setup.sh OUTPUT_DIR}"
withdrawn=fakeram_256x64

test -f "$kit/config.mk" || { echo "setup: no ASAP7 platform at $kit" >&2; exit 1; }

# LINK THE KIT
# Unchanged files are symbolic links into the installed kit, so the copy is
# small. The files changed below are real copies.
rm -rf "$out.new"
mkdir -p "$out.new"
cp -as "$kit"/* "$out.new/"

# WITHDRAWN MACRO
# Every view of the 256x64 goes, so a netlist that still holds one fails at
# synthesis or at link with a missing-module error.
find "$out.new" -name "*$withdrawn*" -exec rm -f {} +
left=$(find -L "$out.new" -type f \( -name "*.lef" -o -name "*.lib" -o -name "*.lib.gz" \
         -o -name "*.gds" -o -name "*.gds.gz" -o -name "*.v" -o -name "*.sv" \) \
         -exec grep -l "$withdrawn" {} + 2>/dev/null || true)
if [ -n "$left" ]; then
    echo "setup: $withdrawn still named in:" $left >&2
    exit 1
fi

# DONT_USE
# The kit assigns DONT_USE_CELLS with '=', which drops the design's own list.
# Append instead, and bar the flops that have no scan twin (DFFHQx4, DFFLQx4)
# so that synthesis maps to DFFHQN, which the scan swap turns into SDFH.
rm "$out.new/config.mk"
sed -e 's/^export DONT_USE_CELLS\( *\)= /export DONT_USE_CELLS\1+= /' \
    "$kit/config.mk" > "$out.new/config.mk"
cat >> "$out.new/config.mk" <<'EOF'

# Flops without a scan twin
export DONT_USE_CELLS += DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
EOF
grep -q '^export DONT_USE_CELLS *+= \*x1p\*' "$out.new/config.mk" || {
    echo "setup: the kit's DONT_USE_CELLS line was not found" >&2; exit 1; }

# LAYER RC
# M8 and M9 carry the strip's supply mesh, and the kit gives them no
# resistance, which stops the IR analysis (PSM-0021). The values are the
# extraction rules' sheet resistance per um of the straps.
rm "$out.new/setRC.tcl"
cp "$kit/setRC.tcl" "$out.new/setRC.tcl"
cat >> "$out.new/setRC.tcl" <<'EOF'

# Supply mesh layers
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01

# The stock clock estimate (51 ohm/um) is far above the M5 that the tree
# trunks use, and overstates insertion delay by a third.
set_wire_rc -clock -layer M5
EOF

rm -rf "$out"
mv "$out.new" "$out"
echo "setup: platform copy in $out without $withdrawn"
