#!/bin/bash
# usage: run_model.sh pass|fail|unreached:COVER NAME SOURCE [CONSTANT=VALUE ...]
set -u
expect=$1
target=
case $expect in
  unreached:*)
    target=${expect#unreached:}
    expect=unreached
    ;;
esac
name=$2
source=$3
shift 3
out=build/models
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
mkdir -p $out

case $source in
  *pipeline*) trace_kind=pipeline ;;
  *) trace_kind=messages ;;
esac

# constants are overridden in a copy, so the committed model keeps the interface's rules
model=$out/$name.m
cp $source $model
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -qE "^  $constant: [^;]+;" $model; then
    echo "FAIL $name: $source has no constant $constant"
    exit 1
  fi
  sed -i -E "s/^(  $constant: )[^;]+;/\1$value;/" $model
done

if ! rumur --threads $threads --deadlock-detection stuttering $model -o $out/$name.c > $out/$name.rumur.log 2>&1; then
  echo "FAIL $name: rumur did not generate the verifier"
  cat $out/$name.rumur.log
  exit 1
fi
if ! cc -O2 -mcx16 -o $out/$name $out/$name.c -lpthread; then
  echo "FAIL $name: the verifier did not compile"
  exit 1
fi

start=$(date +%s)
timeout $limit $out/$name > $out/$name.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -nE 's/^[[:space:]]*([0-9]+) states, [0-9]+ rules fired.*/\1/p' $out/$name.log | tail -1)
error=$(grep -A2 "error trace for the error" $out/$name.log | sed -n 3p | sed -E 's/^[[:space:]]+//')

if [ $status -eq 124 ]; then
  echo "FAIL $name: did not finish within $limit s"
  exit 1
fi

# a cover that must stay unreached is the run's one expected finding; others may
# go unreached too, since the variant leaves out the rules that reach them
if [ $expect = unreached ]; then
  errors=$(sed -nE 's/^[[:space:]]*([0-9]+) error\(s\) found.*/\1/p' $out/$name.log | tail -1)
  missed=$(grep -c " not hit$" $out/$name.log)
  if [ -z "$error" ] && [ "${states:-0}" -gt 0 ] && [ "${errors:-0}" -eq "$missed" ] \
    && grep -qF "cover \"$target\" not hit" $out/$name.log; then
    echo "PASS $name: cover \"$target\" not reached, as expected, $states states, $seconds s"
    grep " not hit$" $out/$name.log | grep -vF "\"$target\"" | sed -E 's/^[[:space:]]+/  also /'
    exit 0
  fi
  if grep -qF "cover \"$target\" hit" $out/$name.log; then
    echo "FAIL $name: cover \"$target\" was reached"
  elif [ -n "$error" ]; then
    echo "FAIL $name: $error"
  else
    echo "FAIL $name: no verdict from the verifier (exit $status), see $out/$name.log"
  fi
  exit 1
fi

if grep -q "not hit" $out/$name.log; then
  echo "FAIL $name: a cover was not reached"
  grep "not hit" $out/$name.log
  exit 1
fi
if [ $status -eq 0 ] && grep -q "No error found" $out/$name.log && [ "${states:-0}" -gt 0 ]; then
  found=no
elif [ $status -ne 0 ] && [ -n "$error" ]; then
  found=yes
  python3 model/trace_table.py $trace_kind $out/$name.log > $out/$name.trace
else
  echo "FAIL $name: no verdict from the verifier (exit $status), see $out/$name.log"
  exit 1
fi

if [ $expect = pass ] && [ $found = no ]; then
  echo "PASS $name: no error, $states states, $seconds s"
elif [ $expect = fail ] && [ $found = yes ]; then
  echo "PASS $name: counterexample as expected, $states states, $seconds s"
  cat $out/$name.trace
else
  echo "FAIL $name: $error"
  [ $found = yes ] && cat $out/$name.trace
  exit 1
fi
