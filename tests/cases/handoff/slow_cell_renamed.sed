s/^  cell ("link_slice") {/  cell ("link_slice_renamed") {/
