# Shared steps of the own tests

# List the RTL with the package first
# Argument: RTL folder, rtl when not given.
rtl_files() {
    local folder=${1:-rtl}
    echo "$folder/frltx_pkg.sv"
    ls "$folder"/*.sv | grep -v "/frltx_pkg.sv$"
}

# Build a Verilator model
# Arguments: build folder, top module, then sources and options.
verilator_build() {
    local folder=$1
    local top=$2
    shift 2
    mkdir -p "$folder"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
        --top-module "$top" -Mdir "$folder/obj" -o model "$@" > "$folder/build.log" 2>&1 || {
        tail -20 "$folder/build.log"
        echo "build of $top FAILED"
        return 1
    }
}

# Require a given last line of a log
# Arguments: log, expected last line.
last_line_is() {
    local line
    line=$(grep -v '^- ' "$1" | grep -v '^$' | tail -1)
    [ "$line" = "$2" ]
}

# Copy the RTL into a folder and apply one edit
# Arguments: folder, file, sed expression. The copy is taken from the folder of the file.
faulty_rtl() {
    local folder=$1
    local file=$2
    local edit=$3
    rm -rf "$folder"
    mkdir -p "$folder"
    cp "$(dirname "$file")"/*.sv "$folder/"
    sed -i -e "$edit" "$folder/$(basename "$file")"
    if cmp -s "$file" "$folder/$(basename "$file")"; then
        echo "the fault edit changed nothing in $file"
        return 1
    fi
}

# Require every module of a file list to be defined exactly once
# The simulator keeps the last of two definitions and runs on, so a kit cell that is also modelled
# here would go unnoticed. Argument: file list.
defined_once() {
    local twice
    twice=$(xargs grep -h -o -E '^\s*module\s+[A-Za-z0-9_]+' < "$1" | awk '{print $2}' | sort | uniq -d)
    if [ -n "$twice" ]; then
        echo "modules defined more than once in $1: $(echo $twice)"
        return 1
    fi
}
