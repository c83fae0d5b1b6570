#!/usr/bin/env bash
# Fault cases of scripts/release_run.sh in a small repository of its own,
# with a stand-in for make: a run that only renews runs/signoff.csv must
# pass, one that edits another tracked file or moves the checkout must fail
set -u
script=$(cd "$(dirname "$0")/../.." && pwd)/scripts/release_run.sh
work=${1:?usage: release_run_fault.sh WORK_FOLDER}
rm -rf "$work"
mkdir -p "$work/origin/runs" "$work/origin/scripts"
git="git -c user.name=release-fault -c user.email=release-fault@localhost"

cd "$work/origin" || exit 1
cp "$script" scripts/
echo "first" > README.md
echo "check,verdict" > runs/signoff.csv
$git init --quiet . && $git add . && $git commit --quiet -m first || exit 1
echo "second" >> README.md
$git commit --quiet -am second || exit 1
commit=$($git rev-parse HEAD)
failed=0

for case in clean edit move; do
  cat > "$work/make_$case" <<STAND_IN
#!/usr/bin/env bash
case $case in
  clean) echo "stand-in" >> runs/signoff.csv ;;
  edit) echo "stand-in" >> README.md ;;
  move) git checkout --quiet --detach HEAD~1 ;;
esac
STAND_IN
  chmod +x "$work/make_$case"
  RELEASE_MAKE="$work/make_$case" scripts/release_run.sh "$commit" "$work/clone_$case" 1 > "$work/$case.log" 2>&1
  status=$?
  grep "^release:" "$work/$case.log"
  if [ "$case" = clean ]; then
    [ $status -eq 0 ] && echo "release run passed on a run that renews runs/signoff.csv alone, as it must" \
      || { echo "release run failed on a clean run"; failed=1; }
  else
    [ $status -ne 0 ] && echo "release run failed on the $case case, as it must" \
      || { echo "release run did not fail on the $case case"; failed=1; }
  fi
done
exit $failed
