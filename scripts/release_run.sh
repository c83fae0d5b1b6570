#!/usr/bin/env bash
# Release run of one commit in a clone of its own
# The clone is checked out detached at the commit and nothing else works in
# it, so every file that the run reads is that commit's. The log starts with
# the commit and its tree, and ends with the same pair and the list of
# tracked files that the run changed, which must be runs/signoff.csv alone.
set -uo pipefail

commit=${1:?usage: release_run.sh COMMIT FOLDER [THREADS] [BUILD_FOLDER]}
folder=${2:?usage: release_run.sh COMMIT FOLDER [THREADS] [BUILD_FOLDER]}
threads=${3:-8}
build=${4:-}
origin=$(git rev-parse --show-toplevel)

if [ -e "$folder" ]; then
  echo "release: $folder exists; a release run starts in a new folder" >&2
  exit 1
fi
if [ -n "$build" ] && [ -e "$build" ] && [ -n "$(ls -A "$build")" ]; then
  echo "release: build folder $build is not empty" >&2
  exit 1
fi

git clone --quiet --no-checkout "$origin" "$folder" || exit 1
cd "$folder" || exit 1
git checkout --quiet --detach "$commit" || exit 1
if [ -n "$build" ]; then
  mkdir -p "$build"
  ln -s "$build" build
fi

head=$(git rev-parse HEAD)
tree=$(git rev-parse 'HEAD^{tree}')
echo "release: commit $head tree $tree, $threads threads, start $(date -u '+%F %T') UTC"

${RELEASE_MAKE:-make} signoff THREADS="$threads" SIGNOFF_ARGS=--record
status=$?

echo "release: make signoff exit $status, end $(date -u '+%F %T') UTC"
echo "release: commit $(git rev-parse HEAD) tree $(git rev-parse 'HEAD^{tree}') at the end"
changed=$(git status --porcelain --untracked-files=no)
echo "release: tracked files changed by the run: ${changed:-none}"
if [ "$(git rev-parse HEAD)" != "$head" ]; then
  echo "release: the checkout moved during the run" >&2
  status=1
fi
if [ -n "$(echo "$changed" | grep -v ' runs/signoff.csv$' | grep -v '^$')" ]; then
  echo "release: the run changed tracked files other than runs/signoff.csv" >&2
  status=1
fi
exit $status
