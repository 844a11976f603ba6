#!/bin/sh
# Run one own check on a kept input

kind=$1
name=$2
cases_dir=$3
expected=$4
shift 4
if [ -z "$name" ] || [ -z "$cases_dir" ] || [ $# -eq 0 ]; then
  echo "case $name: FAIL, no case name, folder or make command"
  exit 1
fi
case "$kind" in
  good) ;;
  bad)
    if [ -z "$expected" ]; then
      echo "case $name: FAIL, no expected message for the bad input"
      exit 1
    fi ;;
  *)
    echo "case $name: FAIL, the input is neither good nor bad"
    exit 1 ;;
esac
folder=$cases_dir/$name
start=$(date +%s)

# start from an empty folder
rm -rf "$folder"
mkdir -p "$folder"

# make the input, then run the check on it
# A bad input passes only when the check exits non-zero and prints the
# expected message, and a good input only when the check exits 0.
if ! "$@" "case-input-$name" > "$folder/input.log" 2>&1; then
  result="FAIL, the input was not made, see $folder/input.log"
else
  "$@" "case-check-$name" > "$folder/check.log" 2>&1
  status=$?
  if [ "$kind" = good ]; then
    if [ $status -eq 0 ]; then
      result="PASS, the check passed on the good input"
    else
      result="FAIL, the check exited $status on the good input, see $folder/check.log"
    fi
  elif [ $status -eq 0 ]; then
    result="FAIL, the check passed, see $folder/check.log"
  elif grep -qF -- "$expected" "$folder/check.log"; then
    result="PASS, the check failed (exit $status) with \"$expected\""
  else
    result="FAIL, the check exited $status without \"$expected\", see $folder/check.log"
  fi
fi

echo "$result" > "$folder/result"
echo "case $name: $result, $(($(date +%s) - start)) s"
