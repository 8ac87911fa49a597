#!/bin/sh
set -e
dir=$1
shift
src=$dir/src
rm -rf "$src"
mkdir -p "$src/tests/cases"
cp -r rtl tb model designs design.json "$src/"
cp -r tests/pair_model "$src/tests/"
cp tests/cases/pair_vectors.hex "$src/tests/cases/"
rm -rf "$src/model/__pycache__" "$src/model/tests/__pycache__" "$src/tests/pair_model/__pycache__"
for patch in "$@"; do
  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d "$src" -i "$PWD/$patch" || {
    echo "patch_sources: $patch does not apply"; exit 1; }
done
sed -e "s#\"\\(rtl\\|tb\\|model\\)/#\"$src/\\1/#" "$src/design.json" > "$dir/design.json"
