#!/bin/bash
# usage: eco/source.sh REV
# Makes build/eco/revREV, a copy of the repository's inputs with the RTL patches of revisions 1
# to REV and then their test patches applied, and links under its start/ to the databases that
# the revision starts from. The copy is remade only when the content of an input changes
# (flow/stage.sh); its own build/ is kept.
set -euo pipefail
cd "$(dirname "$0")/.."

rev=${1:-}
case $rev in
  1 | 2) ;;
  *)
    echo "usage: eco/source.sh 1|2" >&2
    exit 2
    ;;
esac
copy=build/eco/rev$rev
items=(Makefile README.md constraints designs doc eco flow model models rtl runs scripts signoff tb tests)

# RTL patches first, then each revision's test patch where one exists
patches=()
for ((r = 1; r <= rev; r++)); do
  patches+=("eco/rev$r.patch")
done
for ((r = 1; r <= rev; r++)); do
  if [ -f "eco/rev$r.tests.patch" ]; then
    patches+=("eco/rev$r.tests.patch")
  else
    echo "source: no eco/rev$r.tests.patch yet, so revision $rev's copy runs the tests without it"
  fi
done

if [ "${2:-}" != "--copy" ]; then
  mapfile -t inputs < <(find "${items[@]}" -type f ! -name '*.pyc' ! -path '*/__pycache__/*' | sort)
  exec flow/stage.sh "build/eco/rev$rev.stamp" "$copy" -- "${inputs[@]}" -- bash eco/source.sh "$rev" --copy
fi

# copy
mkdir -p "$copy"
for item in "${items[@]}" start; do
  rm -rf "${copy:?}/$item"
done
tar -cf - --exclude=__pycache__ --exclude='*.pyc' "${items[@]}" | tar -xf - -C "$copy"

# start/ links to the build folders that the revision starts from: the previous revision's bank
# and top, and the base's engine and its sign-off reports
build=$(pwd)/build
previous=$build
if [ "$rev" -gt 1 ]; then
  previous=$build/eco/rev$((rev - 1))/build
fi
mkdir -p "$copy/start"
ln -s "$previous/egu_bank" "$copy/start/egu_bank"
ln -s "$previous/egu" "$copy/start/egu"
ln -s "$build/egu_engine" "$copy/start/egu_engine"
ln -s "$build/signoff" "$copy/start/signoff"

# patches
# git apply is run with the copy's parent as ceiling, so that it finds no repository and takes
# the paths from the copy's root; each patch applies whole or not at all
# the patch is named by its absolute path, because build/ may be a link elsewhere
ceiling=$(cd build/eco && pwd)
root=$(pwd)
for patch in "${patches[@]}"; do
  echo "applying $patch"
  if ! (cd "$copy" && GIT_CEILING_DIRECTORIES=$ceiling git apply --verbose "$root/$patch"); then
    echo "source: $patch does not apply to $copy" >&2
    exit 1
  fi
done
echo "source: $copy holds revision $rev"
