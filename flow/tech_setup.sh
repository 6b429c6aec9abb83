#!/usr/bin/env bash
# ============================================================================
# tech_setup.sh  Run-time ASAP7 platform without the withdrawn macro
# ============================================================================
set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:?usage: tech_setup.sh TARGET_DIR}
withdrawn=fakeram_256x128

# ----------------------------------------------------------------------------
# Copy the kit
# ----------------------------------------------------------------------------
rm -rf "$target_dir.tmp"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir.tmp"

# Views of the withdrawn macro
find "$target_dir.tmp" -name "*$withdrawn*" -print -exec rm -rf {} +

# ----------------------------------------------------------------------------
# Remove the macro from every list and file that names it
# ----------------------------------------------------------------------------
# Plain text drops each line that names the macro. LEF, Liberty and Verilog
# views of it are gone already, so a remaining hit is a list entry.
mapfile -t listed < <(grep -rlI "$withdrawn" "$target_dir.tmp" || true)
for file in "${listed[@]}"; do
    echo "removing $withdrawn from $file"
    sed -i "/$withdrawn/d" "$file"
done

# Compressed Liberty and GDS are read whole, since a list can sit inside them.
while IFS= read -r -d '' file; do
    if zcat "$file" | grep -q "$withdrawn"; then
        echo "removing $withdrawn from $file"
        zcat "$file" | sed "/$withdrawn/d" | gzip -9n > "$file.new"
        mv "$file.new" "$file"
    fi
done < <(find "$target_dir.tmp" -name '*.gz' -print0)

# A GDS structure can't be cut out by lines, so one found here stops the run.
while IFS= read -r -d '' file; do
    if grep -qa "$withdrawn" "$file"; then
        echo "error: $file holds a $withdrawn structure" >&2
        exit 1
    fi
done < <(find "$target_dir.tmp" -name '*.gds' -print0)

# ----------------------------------------------------------------------------
# Confirm and publish
# ----------------------------------------------------------------------------
if grep -rla "$withdrawn" "$target_dir.tmp"; then
    echo "error: $withdrawn is still named in the platform copy" >&2
    exit 1
fi
while IFS= read -r -d '' file; do
    if zcat "$file" | grep -q "$withdrawn"; then
        echo "error: $withdrawn is still named in $file" >&2
        exit 1
    fi
done < <(find "$target_dir.tmp" -name '*.gz' -print0)

rm -rf "$target_dir"
mv "$target_dir.tmp" "$target_dir"
echo "platform copy at $target_dir without $withdrawn"
