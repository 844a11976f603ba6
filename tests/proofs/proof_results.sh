#!/bin/sh
# Proof task results

# folder prefix, then the tasks that must pass and those that must fail
prefix=$1
wrong=0
total=0

# judge TASK REQUIRED
judge() {
  task=$1
  required=$2
  folder=${prefix}_$task
  total=$((total + 1))
  status=$(cut -d ' ' -f 1 "$folder/status" 2>/dev/null)
  if [ -z "$status" ]; then
    echo "proof: $task no status in $folder, required $required"
    wrong=$((wrong + 1))
    return
  fi

  # the log must agree with the status
  if ! grep -q "DONE ($status, rc=" "$folder/logfile.txt" 2>/dev/null; then
    echo "proof: $task $status without a matching DONE line in $folder/logfile.txt, required $required"
    wrong=$((wrong + 1))
    return
  fi

  detail=$(grep -m 1 "summary: successful proof\|summary:   failed assertion" "$folder/logfile.txt" \
    | sed 's/.*summary: *//')
  if [ "$status" = "$required" ]; then
    echo "proof: $task $status as required, ${detail:-no summary line}"
  else
    echo "proof: $task $status, required $required, ${detail:-no summary line}"
    wrong=$((wrong + 1))
  fi
}

for task in $2; do
  judge "$task" PASS
done
for task in $3; do
  judge "$task" FAIL
done

echo "proof: $((total - wrong)) of $total tasks as required"
test "$total" -gt 0 && test "$wrong" -eq 0
