# Prints one setting of a release's flow configuration, with the configurations that it includes:
#   make -s -f CONFIG -f scripts/setting.mk setting NAME=SETTING
.PHONY: setting
setting:
	@echo '$($(NAME))'
