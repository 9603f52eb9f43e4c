`verilator_config

// the tile stays a module of its own instead of being flattened into the top
no_inline -module "rcc_tile"
