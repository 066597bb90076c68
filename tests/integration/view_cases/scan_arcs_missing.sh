# expect: unconstrained endpoints in shift
sed -i '/^    pin("scan_\(in\|out\)\[[0-9]*\]") {$/,/^    }$/{/^      timing() {$/,/^      }$/d}' dsc_top_shift_*.lib
