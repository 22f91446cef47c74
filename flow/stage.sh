set -euo pipefail
stamp_dir=$1
shift
mkdir -p "$stamp_dir"
digest=$( (for f in $INPUTS; do sha256sum "$f"; done; echo "$*") | sha256sum | cut -d' ' -f1)
if [ -f "$stamp_dir/stage.sha256" ] && [ "$(cat "$stamp_dir/stage.sha256")" = "$digest" ]; then
    echo "stage $stamp_dir is up to date"
    exit 0
fi
rm -f "$stamp_dir/stage.sha256"
"$@"
echo "$digest" > "$stamp_dir/stage.sha256"
