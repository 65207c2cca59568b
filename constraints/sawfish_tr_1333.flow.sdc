# 1,333 MHZ GRADE (RELEASE 4.0)
source [file join [file dirname [info script]] sawfish_tr_1333.sdc]
source [file join [file dirname [info script]] sawfish_tr.flow.sdc]
