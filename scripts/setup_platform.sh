#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target=${1:-$root/build/platform/asap7}
withdrawn=fakeram_256x128

# Skip when the copy was made by this exact script from this exact kit
digest=$( { cat "$0"; echo "$source_dir"; } | sha256sum | cut -d' ' -f1)
stamp=$target/.setup_digest
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "platform copy up to date: $target"
    exit 0
fi

# COPY
staging=$target.partial
rm -rf "$staging"
mkdir -p "$(dirname "$target")"
cp -a "$source_dir" "$staging"
chmod -R u+w "$staging"

# REMOVE THE WITHDRAWN MACRO
removed=$(find "$staging" -name "$withdrawn.*" -print)
if [ -z "$removed" ]; then
    echo "error: no $withdrawn views found in $source_dir" >&2
    exit 1
fi
echo "$removed" | while read -r view; do
    echo "removed ${view#$staging/}"
    rm -f "$view"
done

# Any file that still names the macro would bring it back, so stop rather than edit it blindly.
leftover=$(grep -rl --exclude='*.gz' "$withdrawn" "$staging" || true)
for packed in $(find "$staging" -name '*.gz'); do
    if zgrep -q "$withdrawn" "$packed"; then leftover="$leftover $packed"; fi
done
if [ -n "$(echo "$leftover" | tr -d ' ')" ]; then
    echo "error: $withdrawn is still named in:$leftover" >&2
    exit 1
fi

rm -rf "$target"
mv "$staging" "$target"
echo "$digest" > "$stamp"
echo "platform copy written: $target"
