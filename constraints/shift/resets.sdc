# The tester holds every raw reset high for the whole shift, as the scan flush does (scripts/scan_flush.sv), so the
# reset paths, which bypass the synchronizers in this mode, never switch here. Timed as tester inputs they would only
# add removal checks at the bypassed synchronizers. They are timed through the synchronizers in func mode
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n tx_rst_n emu_rst_n apb_rst_n}]
