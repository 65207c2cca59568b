# 1,200 MHZ GRADE
source [file join [file dirname [info script]] sawfish_tr_1200.sdc]
source [file join [file dirname [info script]] sawfish_tr.flow.sdc]
