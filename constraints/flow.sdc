# the flow repairs functional and shift paths in one pass, so the scan controls stay free here:
# repair then buffers scan_en and fixes hold on the shift paths, and sign-off's modes hold them
set ::flow_scan_free 1
source constraints/func.sdc
