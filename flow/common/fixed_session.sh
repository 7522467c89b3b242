#!/bin/bash
# -----------------------------------------------------------------------------
# fixed_session.sh: run one make target of this repository in a fixed folder,
# with a fixed environment
# -----------------------------------------------------------------------------
# The partition's ECO gave five different databases from one routed database
# (runs R22 to R29): the checkout's path, the caller's environment and the
# list of files in the results folder all reach openroad's memory as strings
# (PWD, MAKEFLAGS, RESULTS_ODB and the rest), and the detailed router's order
# of work follows where its objects lie. Every stage before the ECO gave the
# same bytes everywhere. This script gives the ECO's sessions the same strings
# on every build:
#   - the sources (the checkout without build/ and .git) and the named result
#     files are copied into one folder, /var/tmp/gadwall-session;
#   - make runs there under env -i with PATH, HOME, the locale, PDK_ROOT and
#     FLOW_HOME only, each with a fixed value or the machine's own;
#   - the session's results, logs and reports are copied back into the
#     checkout's build folder.
# A lock keeps two builds on one machine from sharing the folder.
#
# usage: fixed_session.sh BUILD RESULTS INPUTS TARGET
#   BUILD    the level's build folder, from the checkout's root
#   RESULTS  its results folder, from BUILD
#   INPUTS   names of the files in RESULTS that TARGET reads
#   TARGET   the Makefile's target to run in the session
set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: $0 BUILD RESULTS INPUTS TARGET" >&2
  exit 2
fi
build=$1
results=$2
inputs=$3
target=$4

session=/var/tmp/gadwall-session
checkout=$(pwd -P)

for name in $inputs; do
  if [ ! -f "$build/$results/$name" ]; then
    echo "fixed_session: missing input $build/$results/$name" >&2
    exit 1
  fi
done

exec 9>"$session.lock"
flock 9

rm -rf "$session"
mkdir -p "$session/home" "$session/$build/$results"
tar -C "$checkout" --exclude=./build --exclude=./.git -cf - . | tar -C "$session" -xf -
for name in $inputs; do
  cp -p "$build/$results/$name" "$session/$build/$results/$name"
done

status=0
(
  cd "$session"
  exec env -i \
    PATH=/usr/local/bin:/usr/bin:/bin \
    HOME="$session/home" \
    LANG=C.UTF-8 LC_ALL=C.UTF-8 \
    PDK_ROOT="${PDK_ROOT:-/opt/pdk}" \
    FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" \
    make --no-print-directory "$target"
) || status=$?

# Results, logs and reports come back even from a failed session, for reading.
for part in results logs reports; do
  if [ -d "$session/$build/$part" ]; then
    mkdir -p "$build/$part"
    cp -a "$session/$build/$part/." "$build/$part/"
  fi
done
exit $status
