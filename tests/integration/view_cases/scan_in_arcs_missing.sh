# expect: shift slow scan_in\[[0-9]*\] setup: timed in one of view and flat only
sed -i '/^    pin("scan_in\[[0-9]*\]") {$/,/^    }$/{/^      timing() {$/,/^      }$/d}' dsc_top_shift_*.lib
