#!/bin/bash
# ECO 1 (resets): copies the parts of the repository that the changed RTL and
# its benches need into a build folder and applies the ECO's patches there.
# rtl/ and the benches in the checkout stay as frozen, so make still builds the
# frozen design.
# Usage: eco/apply.sh [OUT], default build/eco1/src; OUT is emptied first.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/eco1/src}
patches="eco1_reset.patch eco1_reset_bench.patch eco1_dft_bench.patch"

case "$(cd "$(dirname "$out")" 2>/dev/null && pwd)/$(basename "$out")" in
  "$root" | "$root/rtl" | "$root/tests" | "$root/tb")
    echo "apply.sh: $out is the checkout itself" >&2
    exit 1
    ;;
esac

rm -rf "$out"
mkdir -p "$out"
for part in rtl designs tests tb model Makefile; do
  cp -r "$root/$part" "$out/"
done

# each patch must apply whole, with no fuzz
for name in $patches; do
  if ! patch -d "$out" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s < "$root/eco/$name"; then
    echo "apply.sh: $name does not apply" >&2
    exit 1
  fi
done
if find "$out" -name '*.rej' | grep -q .; then
  echo "apply.sh: rejected hunks in $out" >&2
  exit 1
fi
# the copy's design description, with its files named from the checkout's root,
# for the ECO's own sign-off configuration
python3 - "$root" "$out" <<'PY'
import json, os, sys
root, out = sys.argv[1:3]
design = json.load(open(os.path.join(out, "designs", "tdec_top.json")))
design["files"] = [os.path.relpath(os.path.join(out, name), root) for name in design["files"]]
with open(os.path.join(os.path.dirname(out), "tdec_top.json"), "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PY
echo "apply.sh: $patches applied in $out"
