#!/bin/sh
# Holds each file of an md5sum list to its listed sum, with a PASS or FAIL line per file.
# Usage: scripts/check_md5.sh LIST
set -u

list=$1
if [ ! -r "$list" ]; then
    echo "FAIL released_md5 no list $list"
    exit 1
fi

status=0
count=0
while read -r expected path; do
    case $expected in
        ''|'#'*) continue ;;
    esac
    path=${path#\*}
    count=$((count + 1))
    if [ ! -f "$path" ]; then
        echo "FAIL released_md5 $path missing"
        status=1
        continue
    fi
    actual=$(md5sum < "$path" | cut -d ' ' -f 1)
    if [ "$actual" = "$expected" ]; then
        echo "PASS released_md5 $path $actual"
    else
        echo "FAIL released_md5 $path md5 $actual, released $expected"
        status=1
    fi
done < "$list"

if [ "$count" -eq 0 ]; then
    echo "FAIL released_md5 $list lists no file"
    exit 1
fi
exit $status
