s/pin("link_symbol\[0\]")/pin("link_symbol_renamed[0]")/
